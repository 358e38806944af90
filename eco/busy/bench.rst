Handshake reset phase of the bench
==================================

A core reset that comes while the update's acknowledge crosses to the ring may lose that update,
and the host then sends it again once ring_busy is 0 (Serrana-BNR specification, section Core
reset alone). On the RTL without the busy hold, ring_busy can fall after such a reset, rise again
one ring edge later with no update, and fall once more. A host that starts shifting at the first
fall loses the second bit of its map, and the next update copies a map that is one bit off from
the second bit on. The busy hold makes ring_busy fall once, when the handshake has ended, and stay
0 until the next ring_update or ring_rst_n.

The bench checks this in a phase of the run core_reset. ``eco/busy/bench.patch`` adds it to copies
of revision B's, revision R's and revision T's benches in ``build/busy``, after the run's own
checks and revision B's bilateral sweep, as the boundary sweep was added (Testbench, section
Revision B's boundary sweep). The bench itself and every earlier bench patch stay as they are, and
the run count stays at twelve.

A trial
-------

Each trial starts with the block idle, the previous trial's map active and the trial's first map
in the shadow.

#. ring_update is raised for one ring edge, U, which must take it and raise ring_busy.
#. core_rst_n goes low for one ring period or for one or two core cycles, at the offset from U
   that the trial gives. ring_rst_n stays high.
#. From the first falling ring edge after the release, the host loads the trial's map as the
   integration notes give it (Serrana-BNR integration notes, section Settings ring). It waits for
   ring_busy at 0, shifts the whole map (1,632 bits for revision B, 1,648 for revisions R and T),
   raises ring_update and waits for ring_busy at 0.
#. A stripe of the case's 128 x 16 images follows, while the next trial's first map is shifted
   in. That load reads the shadow back through ring_out.

The host's maps alternate between sets 1 and 2 of the case, so every unit changes in every trial.
A trial's first map takes the black levels and coring fields of the host's map and the bilateral
fields of the map before, so it differs from both. The last trial's map is shifted in once more to
read it back. Trials 32 to 39 run core_clk at 6.66 ns, the 150 MHz grade's period. The bench
switches the clock while the block is idle and restores the run's own period after the phase; a
run at 6.66 ns has trials 0 to 31 alone.

.. list-table:: Trials
   :header-rows: 1
   :widths: 12 26 46 16

   * - trials
     - core_rst_n low for
     - falling at
     - core_clk
   * - 0 to 7
     - one ring period (40 ns)
     - 5 ns after ring edge U + 1 to U + 8, rising 5 ns after the next ring edge
     - 7.575 ns
   * - 8 to 19
     - one core cycle
     - a quarter period after falling core edge k = 0 to 11 after U (0 the first)
     - 7.575 ns
   * - 20 to 31
     - two core cycles
     - as trials 8 to 19
     - 7.575 ns
   * - 32 to 39
     - one ring period
     - as trials 0 to 7
     - 6.66 ns

The core-cycle trials put the reset 2 to 92 ns after U, in steps of one core cycle, so they cover
the acknowledge's crossing, and the ring-period trials reach past the end of the handshake. The
ring and core clocks drift through every alignment, so each trial meets the crossing at its own
phase.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - check
   * - ring_busy rises
     - only at a ring edge that takes an update, or with ring_rst_n low. A monitor watches every
       run of the bench from the power-on reset on, not only this phase.
   * - the trial's update
     - ring_busy 0 before edge U and 1 after it
   * - the host's wait
     - ring_busy at 0 within 16 ring cycles of the release
   * - every shift of both loads
     - ring_busy at 0
   * - the shadow
     - read back bit for bit, the first map while the host shifts and the host's map during the
       next load
   * - the host's update
     - ring_busy 0 before its edge, 1 after it and 0 within 16 ring cycles, as for any update
       while idle
   * - the active settings
     - every quad of the stripe equal to the reference model's output with the host's map in
       every unit. The bench counts the quads itself, besides the scoreboard's own check.

Failures inside a trial, the monitor's included, are printed with ``handshake reset trial N`` at
the end of the line, the first six of each trial. The phase runs to its last trial past the
error limit and fails the run once at its end, with ``handshake reset: F of T trials failed``.
Each trial prints one line with its reset, ring_busy after edges U to U + 15, how long the host
waited, the unwanted rises, refused shifts, the bits read back wrong in each map and the quads of
the stripe that match. A summary line counts the trials with an unwanted rise, with a wrong map
and with any failure.

Bounds the specification leaves open
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - bench's rule
   * - ring_busy after a core reset in the handshake
     - 0 within 16 ring cycles of the release, the bound of an update while idle
   * - the update that the reset meets
     - served or lost. No stripe uses its map, so either passes.
   * - when an edge takes an update
     - ring_update 1 and ring_busy 0, sampled 10 ns before the rising ring edge. A rise from then
       until 30 ns after the edge counts as that edge's.
   * - core_rst_n edges
     - a quarter core period before a rising core edge in the core-cycle trials, and 5 ns after a
       ring edge in the ring-period trials

Cost and run times
------------------

A trial takes two whole loads, 3,296 ring cycles or 131.8 us. That is about 17,400 core cycles at
7.575 ns and 19,800 at 6.66 ns. The stripe, its latency and the drain to idle fit inside the
second load. The 40 trials add about 727,000 core cycles to core_reset, which runs 1,382,510
cycles on revision T instead of 655,359.

Run times are Verilator's, one run at a time, with the project's SRAM model. The runs without
the phase are revision T's bench on its own RTL, and those with it the patched bench on the fixed
RTL.

.. list-table::
   :header-rows: 1

   * - runs
     - without the phase
     - with the phase and the monitor
   * - core_reset
     - 4.7 s
     - 9.3 s
   * - the twelve runs
     - 15.5 s
     - 21.2 s

The twelve runs stay within the 40 s that the sign-off allows. Revision T's bench is the longest,
and with the phase the twelve take 11.6 s on revision B's bench, 12.5 s on revision R's and 16.3 s
with bnr_lp's RTL on revision R's. In the four-state simulator, four runs side by side, revision
T's twelve take 14.6 s of wall time instead of 11.9 s.

Results
-------

On the fixed RTL of revision B, revision R, bnr_lp (on revision R's bench) and revision T, all 40
trials pass, and every other run of the three benches passes with the monitor. ring_busy reads
1111100000000000 after edges U to U + 15 in 31 trials and 1111110000000000 in 9.

On the unfixed RTL the phase fails, and nothing else in the run. Every failing trial reads
1110100000000000, so ring_busy falls after U + 3 and rises at U + 4 with no update. The host's
first shift at U + 4 is taken and its second is refused, the shadow reads back one bit off, and
the stripe shows that the copy took that map. The other runs of revision T's bench pass on its
unfixed RTL, so only this phase shows the fault.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - RTL
     - failing trials
     - resets
   * - revision B
     - 13
     - one ring period from U + 1 at both periods, one core cycle at k = 6 to 10, two core
       cycles at k = 5 to 10
   * - revision R, bnr_lp, revision T
     - 10
     - one ring period from U + 1 at both periods, one core cycle at k = 7 to 9, two core cycles
       at k = 5 to 9

The failing resets all fall 45 to 80 ns after U.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - passes when
   * - ``busy-bench``
     - core_reset of the patched bench ends in BENCH PASS with the phase's summary on the fixed
       RTL of all four variants, revision T with its SRAM model and the plusargs of its design
       file
   * - ``busy-bench-unfixed``
     - the same runs on the unfixed RTL end in BENCH FAIL, every failure belongs to the phase, and
       the phase shows at least one trial with an unwanted rise or a wrong map

Both run four simulations side by side, each with a limit of 300 s, and keep their logs in
``build/busy/bench``. ``busy-bench-unfixed`` fails when a run passes, as it does on the fixed RTL,
and ``busy-bench`` fails on a bench without the phase.

Limits
------

The phase resets the core only while the block is idle, and it runs in core_reset alone. The
outcome of the update that the reset meets is not observed. A rise of ring_busy in the 10 ns
before a rising ring edge that takes an update would pass the monitor. Each trial meets the
crossing at one phase of the two clocks, which the drift gives, rather than at a swept one.
