Revision R's testbench
======================

Revision R's bench is revision B's bench with ``eco/retain/bench.patch`` applied to a copy in
``build/retain/tb``, and its cases come from the reference model and case generator with
``eco/retain/model.patch`` applied. The patched model takes retain(p) from the coring's settings
set and forms the output by the formula of the specification (Serrana-BNR specification, section
Revision R). Every released check stays. The bench shifts the 1,648-bit map of revision R and
expects each quad 10W + 82 cycles after it enters, so the workload's latency slack at W = 244 is
302 cycles.

``make retain-cases`` writes every case into ``build/retain/cases``, since even the runs at retain 0
need the longer ring image. The bench reads them with ``+cases=build/retain/cases`` (``tests/cases``
when absent). Each case also holds ``retain.hex``, with each set's retain values and its twin, the
same set at retain 0, whose outcomes the case holds too. A wrong quad that equals its twin's
outcome is reported as "the quad of settings ... without retain", so a lost retention can be told
from any other fault.

Runs
----

The twelve runs of the sign-off keep their names, and the retention checks are folded into them.
Run times are Verilator's, from the sign-off's bench check.

.. list-table::
   :header-rows: 1

   * - run
     - retain
     - what it checks for revision R
     - seconds
   * - workload
     - 5, 15, 3, 9 (plane 0 to 3)
     - Throughput and latency slack with retention on, the activity for power.
     - 0.28
   * - stripe_ends
     - 15
     - Strong coring at gains of 192 to 255 with a raised profile, so that 99.8% of the samples
       are cored. 4,584 thresholds pass 4095, and in 535 samples a threshold cut to 12 bits would
       change m.
     - 0.29
   * - narrow
     - 0
     - Revision B's output through the longer map.
     - 0.18
   * - core_reset
     - both sets
     - core_rst_n alone in mid-stripe with retain set, and in_sos in the first cycle after the
       release, with and without an update pending. The first reset asserts as the last quad
       of a stripe leaves, so out_eos must fall with it. Then revision B's bilateral sweep.
     - 5.0
   * - ring_reset
     - both sets
     - ring_rst_n alone in mid-traffic with retain active and loaded, the shadow read back as
       zeros over all 1,648 bits, and a load from the first ring cycle after ring_busy falls.
       Then revision B's sweep of the black levels and of the coring, whose every trial has a
       retain update pending.
     - 5.6
   * - ring_commit
     - both sets
     - Two gap-free boundaries at which retain alone changes.
     - 0.55
   * - ring_reset_sweep
     - both sets
     - Ring resets around each unit's copy, with retain copied as part of the coring.
     - 0.88
   * - identity
     - 15, 8, 3, 1, then 8
     - k0 = 0 with retain set must still give G0. Then the hand image, checked against typed
       values.
     - 0.23
   * - random_config, seeds 1 and 2
     - random, 0 to 15
     - Random sizes and settings, retain included.
     - 0.20, 0.27
   * - stall
     - 3, 10, 7, 11
     - Stalls and gaps with retention on.
     - 0.36
   * - overlap
     - 1, 9, 12, 5
     - The overlap rule with retention on, which acts on each sample alone.
     - 0.13

The twelve runs take 14.0 s of the 40 s that the sign-off allows.

Gap-free boundary
-----------------

Set 3 of ring_commit's case is set 1 with another retain in every plane (a5f0 and 5a0f, plane 0
in the low digit). The update is raised in mid-stripe, so the next stripe is the target and
follows at once. The bench checks that both the input and the output of the two stripes run back
to back, so that the first quads of the target enter the coring while the last quads of the
stripe before are still in it. The generator requires that the other retain changes each of the
last ten quads of either image and each of the first ten, so a retain sampled up to ten stages
away from its lookup shows. The run crosses the boundary in both directions.

Stall sweep
-----------

The coring trials of revision B's sweep in ring_reset now run from quad (10, 69) to (10, 84) of
s + 1, since the output register follows the coring's boundary at cycle 72 by nine cycles
instead of eight. Sets 1 and 2 differ in retain as in every other coring field. The generator
requires that the retain of the other set changes the last quad of s and the first quad of s + 1
in either direction, so a retain copied one edge early or late gives a wrong quad.

Hand samples
------------

Each row of the hand image holds level + a in its even columns and level - a in its odd ones.
The binomial taps cancel that pattern in both directions, and mirrored borders keep its parity,
so E1 equals the level everywhere and d = a or -a. With every breakpoint at 0, every base at
sigma and every slope at 0, the threshold is (gain x sigma + 8) >> 4 at any mean. The bench checks
that the case holds the image and settings as typed, then compares 13 output samples at retain 8
with values computed by hand from the formula. For example, plane 0 has level 2000 and t = 40,
so a = 30 gives m = 30, kept = (240 + 8) >> 4 = 15 and 2015. Plane 1 has t = 4781, above 4095,
so a = 900 gives m = 900 and 1450. A threshold cut to 12 bits (685) would give 1343.

Revision B's RTL
----------------

``+revision=b`` makes the bench shift only the 1,632 bits before the retain fields and expect
10W + 81 cycles, so that a run on revision B's RTL differs from revision R by the retention
alone. ``make retain-bench-revb`` runs the eleven runs whose cases hold retain on revision B's
RTL. Each stops at the error limit of 20 in the first stripe whose output retain changes, and
every failure line must be a lost retention. narrow, at retain 0, must pass there. The first
lines of two runs follow.

.. code-block:: text

   identity: stripe 11 row 0 column 0: expected 068f3c3e87df (settings 222), got 064ed83e87d0, the quad of settings 222 without retain 8888
   identity: hand sample 1, stripe 11 row 0 column 0 plane 0: input 2030, E1 2000, threshold 40, retain 8, expected 2015, got 2000, the value without retain
   ring_commit: stripe 0 row 0 column 0: expected cc4f0ef67f7b (settings 111), got ca5f0ecaaf7b, the quad of settings 111 without retain a5f0

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - passes when
   * - ``retain-cases``
     - the patched generator has written every case into ``build/retain/cases``
   * - ``retain-model-check``
     - revision R's model at retain 0 gives every quad of every released case in ``tests/cases``,
       as revision B's model does, and the same check fails with retain 1 forced
   * - ``retain-bench``
     - every run ends in BENCH PASS on revision R's RTL in the simulator
   * - ``retain-bench-revb``
     - every retention run fails on revision B's RTL by lost retentions alone, and narrow passes

Logs are in ``build/retain/bench``. Each simulation and script has a time limit of 300 s.
