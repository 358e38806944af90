Run 14: the boundary sweep of revision B
========================================

Review item H1 found that a unit of the released design can copy its settings
at a frozen edge. The settings unit runs on the free clock, while the coring's
and the bilateral's boundaries come from the schedule clock and stay at 1
through a stall. A stall on the edge just after a unit's boundary then lets
the unit copy one edge early, and the last quad or bilateral sample of the
previous stripe takes the new settings. The released bench never stalled
there. Revision B's bench adds a boundary sweep to runs core_reset and
ring_reset (testbench notes, section Revision B's boundary sweep). Each of its
123 trials flips every unit between the sets 1 and 2, raises the update near
the end of stripe s, sends s + 1 at once and stalls for 1, 2 or 3 cycles at
one position around one unit's boundary of s + 1.

We ran both runs of the patched bench on the released RTL and on revision B's
RTL in the four-state simulator (``make revb-bench-released`` and
``make revb-bench``, about 7 s a run), and the twelve runs in Verilator with
sign-off's options. Both simulators give the same trials and quads, and
Verilator gives them at core periods of 7.30 and 6.66 ns as well.

Released RTL
------------

The coring fails exactly as H1 predicts. A stall of any length before quad
(10, 73) of s + 1 gives a wrong last quad of s in both directions, and every
other position from (10, 69) to (10, 83) passes. Only plane 1 differs, and the
quad seen is the reference model's output for that quad with the old black
levels and bilateral and the new coring settings (112 and 221), which the case
does not hold as a stripe, so the bench prints "none of the case".

.. code-block:: text

   stripe 87 row 15 column 127: expected 760177062b5c (settings 111), got 760177098b5c (settings none of the case), boundary sweep trial 33
   stripe 89 row 15 column 127: expected 7981d7084b36 (settings 222), got 7981d7057b36 (settings none of the case), boundary sweep trial 34
   stripe 91 row 15 column 127: expected 760177062b5c (settings 111), got 760177098b5c (settings none of the case), boundary sweep trial 35
   boundary sweep: trial 33, coring, 1-cycle stall before quad (10, 73) of stripe 88, settings 111 to 222, wrong quads 1
   boundary sweep: trial 34, coring, 2-cycle stall before quad (10, 73) of stripe 90, settings 222 to 111, wrong quads 1
   boundary sweep: trial 35, coring, 3-cycle stall before quad (10, 73) of stripe 92, settings 111 to 222, wrong quads 1

The bilateral fails too, which the review left open. A stall of any length
before quad (8, 40) of s + 1 gives nine wrong quads of s, rows 13 to 15 and
columns 125 to 127, all in plane 3. They are exactly the model's output with
only B1(7, 63) of plane 3, the stripe's last bilateral sample, computed with
the new range table. Positions (8, 36) to (8, 39) and (8, 41) to (8, 54) pass.
The boundary lies two cycles before the range of 42 to 48 that we derived from
the schedule, inside the sweep's margin. Trial 14 repeats trial 12 quad for
quad.

.. list-table:: Wrong quads of the bilateral trials 12 (111 to 222) and 13 (222 to 111)
   :header-rows: 1

   * - row, column
     - trial 12, stripe 42, expected (111)
     - got
     - trial 13, stripe 44, expected (222)
     - got
   * - 13, 125
     - 93c9a6e999e6
     - 9439a6e999e6
     - 8dca50e768fe
     - 8d5a50e768fe
   * - 13, 126
     - 9309eee9aa12
     - 93e9eee9aa12
     - 8ddac4e7695d
     - 8ceac4e7695d
   * - 13, 127
     - 93c9b0e999d8
     - 9439b0e999d8
     - 8dca86e768fe
     - 8d5a86e768fe
   * - 14, 125
     - 951b02eab9d5
     - 95fb02eab9d5
     - 8d8b34e8890c
     - 8cab34e8890c
   * - 14, 126
     - 924b0ce9fa22
     - 941b0ce9fa22
     - 8d5b3be7b934
     - 8b8b3be7b934
   * - 14, 127
     - 951b02eab9c9
     - 95fb02eab9c9
     - 8d8b34e8890c
     - 8cab34e8890c
   * - 15, 125
     - 93ca43e990b6
     - 943a43e990b6
     - 8dcb19e7625e
     - 8d5b19e7625e
   * - 15, 126
     - 930a7de9aa12
     - 93ea7de9aa12
     - 8ddb53e7695d
     - 8ceb53e7695d
   * - 15, 127
     - 93ca5ee999dd
     - 943a5ee999dd
     - 8dcb34e768fe
     - 8d5b34e768fe

The black levels do not fail on the released RTL. All 21 trials pass: stalls
of 1 to 3 cycles before each of the last three quads of s, holds of 1 to 3
idle cycles before the in_sos of s + 1, and stalls before quads (0, 1) to
(0, 3). The case shows a black level copied one quad early or late in every
plane, so the sweep would have seen it.

Every check of the two runs outside the sweep passes on the released RTL, and
each run fails once at its end:

.. code-block:: text

   core_reset: BENCH FAIL at 4675869.320 ns, core cycle 617195: boundary sweep: wrong quads 27
   ring_reset: BENCH FAIL at 5509229.320 ns, core cycle 727195: boundary sweep: wrong quads 3

Revision B
----------

Revision B's RTL passes every trial of the sweep and all twelve runs. Sign-off's
design and bench groups of revision B at 132 MHz passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 29 s

.. list-table:: Trials with wrong quads
   :header-rows: 1

   * - unit
     - trials
     - released RTL
     - revision B
   * - black levels
     - 21
     - 0
     - 0
   * - bilateral
     - 57
     - 3, stall before (8, 40)
     - 0
   * - coring
     - 45
     - 3, stall before (10, 73)
     - 0

.. list-table:: Cost of the sweep, Verilator with sign-off's options, one run at a time
   :header-rows: 1

   * - run
     - core cycles before
     - core cycles after
     - seconds after
   * - core_reset
     - 42,844
     - 617,451
     - 4.2
   * - ring_reset
     - 62,236
     - 727,451
     - 4.9
   * - all twelve
     - 457,071
     - 1,696,893
     - 12.6 (3.4 before)

Free-clock logic at a frozen edge
---------------------------------

We read every place where logic on the free core clock samples a signal of
the schedule clock, for the same fault. A frozen edge is one at which advance
is 0, so the schedule's registers hold while the free-clock registers take
what they see.

.. list-table::
   :header-rows: 1

   * - logic (free clock)
     - samples
     - at a frozen edge
   * - black-level copy
     - stripe_start, idle
     - no copy: stripe_start needs q_valid and q_sos, and advance is 1 in
       every state where both are, so a stripe start always advances; idle
       means no stripe is received or draining, where advance is 1 too
   * - bilateral and coring copies
     - their boundaries and parities, idle
     - released: a copy while a boundary holds at 1, the fault above;
       revision B: no copy, since both boundaries are gated with advance
   * - target stripe (target_set, target_parity)
     - stripe_start and its parity
     - unchanged, as it is set only at a stripe start
   * - acknowledge and the pending copies
     - the copies
     - follow the copies, so the acknowledge rises only after the last one
       has been made at an advancing edge (revision B)
   * - hold count
     - hold_wait, advance
     - counts the frozen edges of the hold after in_eos, which is its job;
       it stops at 128 and is cleared when the hold ends
   * - output registers
     - the coring's last marker stage and result
     - out_valid and the markers are gated with advance, so a frozen edge
       gives a cycle with out_valid at 0 and no quad twice; out_quad is not
       read while out_valid is 0
   * - input register
     - the stream ports only
     - takes the port as in every cycle; the schedule decides at the next
       advancing edge what the sample was

Only the bilateral and coring copies show the fault, and the sweep fails on
exactly those two.

Unchecked
---------

The sweep has not yet run on revision B's netlists, which sign-off's gate-level
runs will do. The mixes that the wrong quads show were identified with the
reference model by hand, because the cases hold only stripes with one set in
every unit. Revisions B at 137 and 150 MHz were run at their periods in
Verilator directly, not through their sign-off configurations.
