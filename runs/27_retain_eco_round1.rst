Run 27: revision R at 137 MHz, round 1 and sign-off
===================================================

Round 1 (``eco/retain_eco/round1.tcl``) reads revision R's final database at
7.30 ns with 0.227 ns of setup uncertainty, on the parasitics that OpenROAD
extracts from revision R's final DEF as sign-off does (run 26). It reads every
mode and corner and lists the setup ends under its aim of +0.05 ns at the slow
corner and every hold end under 0. It listed none, so it changed nothing:
the 137 MHz product bnr_retain_eco is revision R's final layout with a second
sign-off. Run at 7.20 ns instead, the round stops and lists the retain stage
at -0.030 ns, as it must (``make retain-eco-round-broken``).

.. code-block:: text

   eco: start setup_wns 0.070 setup_tns 0.000 hold_func_slow 0.132 macro_hold_func_slow 0.132 flop_hold_func_slow 0.199 hold_func_fast 0.060 macro_hold_func_fast 0.060 flop_hold_func_fast 0.065
   scene func_slow   setup_wns 0.070 setup_tns 0.000 hold_wns 0.132 hold_tns 0.000
   scene func_fast   setup_wns 2.674 setup_tns 0.000 hold_wns 0.060 hold_tns 0.000
   scene shift_slow  setup_wns 5.620 setup_tns 0.000 hold_wns 0.132 hold_tns 0.000
   scene shift_fast  setup_wns 6.310 setup_tns 0.000 hold_wns 0.060 hold_tns 0.000
   ends for repair: 0
   round 1: nothing to repair; every reading meets its aim

The comparison with revision R's final DEF counts every cell added, removed,
resized or moved and the largest move. It found none (1,980 in all against
2,005), and on a broken copy with one of revision R's cells resized and one
moved 25 um it counted both and failed on the move. The round's netlist,
written from the database it read, is byte for byte revision R's, and the
equivalence checker proved it equal to revision R's routed netlist (1 s) and
to the golden netlist (2 s).

Sign-off
--------

Sign-off refuses a frozen table whose start equals the final layout
("frozen.start is the final layout itself"), which a first attempt from
commit ef3c947 hit at once and was stopped. The table now starts from
revision B's base database, as bnr_retain's does, with the same exceptions,
and passes there; the comparison above stands for a table on revision R's
own DEF.

From a clean checkout of commit 6163390, with an empty build folder,
``make retain-eco-own-checks retain-cases NUM_THREADS=8`` rebuilt the base,
revision B's base database and revision R's round (final DEF sha256
e3a5cb4e, as released in 1.4), ran round 1 and passed revision R's own checks
and the round's: the comparison with the released base and with revision
R's final DEF and their broken copies, the equivalence proofs, the scan flush
(6,279 shifts, 0 mismatches), the reset check on the patched RTL and the
routed netlist, and the floorplan check. ``signoff run
signoff/bnr_retain_eco.toml --record`` then ended in SIGNOFF PASS in 43
minutes, nearly all of it in the DRC deck with its extra rules (2,570 s),
which ran beside the other checks, and wrote its 20 figures to
``runs/signoff.csv``. The power
rises with the clock, from 109.49 mW at 7.575 ns to 113.26 mW.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 230 s
   PASS  slack        42 of 42 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  ir           2 of 2 items passed, 502 s
   PASS  drc          3 of 3 items passed, 2570 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS bnr_retain_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: period_ns=7.3 setup_slack_ns=0.071333 hold_slack_ns=0.060259 power_mw=113.26
     frame_rate_fps=109.59 eco_frame_rate_fps=109.59 bench_latency_slack_cycles=302

.. list-table:: bnr_retain at 7.575 ns and bnr_retain_eco at 7.30 ns, one layout
   :header-rows: 1

   * - figure
     - bnr_retain (run 24)
     - bnr_retain_eco
   * - setup, func, slow
     - +0.346 ns
     - +0.071 ns
   * - hold, slow and fast
     - +0.132, +0.060 ns
     - +0.132, +0.060 ns
   * - frame rate
     - 105.61 fps
     - 109.59 fps
   * - power on the workload
     - 109.49 mW
     - 113.26 mW
   * - static IR drop, VDD
     - 0.20%
     - 0.21% (2.49 mV)
   * - round's reading (setup)
     - +0.275 ns (router's extraction)
     - +0.070 ns (sign-off's extraction)
   * - hand-off read-back (setup; hold slow, fast)
     - +0.345; +0.132, +0.060 ns
     - +0.070; +0.132, +0.060 ns

The retain stage keeps +0.071 ns at 7.30 ns in sign-off and +0.070 ns in the
round and the read-back, above the aim of +0.05 ns, and hold does not depend
on the period. The slow Liberty view of bnr_retain_eco gives a minimum core
period of 7.230 ns.

Not checked
-----------

No repair was tried, so the margin of 20 ps over the aim was not widened. A
placer seed or a reroute of the retain stage could move that margin, as run
23 saw up to 0.4 ns from small changes; the product is this layout, not a
rebuild of it.
