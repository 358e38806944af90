Run 34: bnr_mbist signed off
============================

From a clean checkout of 3b9e1e1, ``make mbist mbist-own-checks`` rebuilt
revision T to its GDS (final DEF 678fa8dc, equal to run 33's) and passed its
own checks in 15 minutes, and ``signoff run signoff/bnr_mbist.toml
--record`` ended in **SIGNOFF PASS**, 29 checks passed, in 45 minutes more.
The figures went to runs/signoff.csv.

.. code-block:: text

   PASS  slack        setup/func/slow_1p08V_125C : 0.20946 ns, u_coarse.phase[0] to u_coarse.u_window.u_reduce.vertical_centre[13]
                      hold/func/fast_1p32V_m40C : 0.034508 ns, u_level0.g_macro[9].u_macro.address[2] to its macro's A_ADDR[2]
                      output_setup/func/slow_1p08V_125C : 1.4998 ns, u_mbist_control.mbist_fail to mbist_fail
   PASS  power        total : 108.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  goals        power_mw 108.38 (at most 110), frame_rate_fps 109.59, die_area_um2 3.5523e+06
   PASS  ir           drop/VDD : 0.19875 % (at most 3)
   PASS  clocks       port_skew/func/slow_1p08V_125C/core_clk : 0.11663 ns, mean 2.451; 0 of 108 port registers over
   PASS  coverage     lines 100 % (1460 of 1460), branches 98.013 % (444 of 453)
   PASS  mutants      30 of 30 caught (1 set aside); control 19 of 20 caught (survivor 104)
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          13948 of 14096 registers' next states proved; 0 differences in 64 random runs of 20000 cycles
   PASS  drc          ran 862 KLayout rules, 0 markers
   PASS  lvs          compared 134100 instances, 70433 nets and 138 ports
   SIGNOFF PASS bnr_mbist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The twelve bench runs passed on the RTL and, in sign-off's gate-level
simulation, on the synthesized and the routed netlist from three random
starts and from all ones, each run with its self-test phases: the workload's
fault-free test with 5,120 accesses at each macro, the sweep of a stuck-at
fault through all 16 macros in stripe_ends, the four fault classes in
macros 2, 7, 11 and 14, and the start, reset and stream cases of the
interface. The first mutant draw on this bench, before the sweep, left mutant
15 (the clear of level-0 macro 0's flag inverted, so that macro never flags)
alive, since no fault run used macro 0; the sweep catches it. Control mutant
104, the feed_start inversion of the detail unit that survived bnr_lp's
bench as mutant 98, survives here too. Mutant 3 was set aside by sign-off
(the sequencer's busy held while idle changes only the macros' pins while
idle).

.. list-table:: Against bnr_lp, sign-off's recorded runs
   :header-rows: 1

   * - figure
     - bnr_lp (run 31)
     - bnr_mbist
   * - setup, slow / typical / fast
     - +0.210 / +2.380 / +2.915 ns
     - +0.209 / +2.752 / +3.309 ns
   * - hold, slow / typical / fast
     - +0.121 / +0.077 / +0.036 ns
     - +0.133 / +0.075 / +0.035 ns
   * - shift, output setup and hold
     - +5.484, +0.036 ns
     - +6.050, +0.035 ns
   * - power while streaming
     - 107.79 mW
     - 108.38 mW (clock 20.02, sequential 59.21, logic 16.42, macros 12.73)
   * - power while idle
     - 7.74 mW
     - 7.55 mW
   * - static drop, VDD and VSS
     - 0.24%, 0.20%
     - 0.20%, 0.20%
   * - synthesized cells by sign-off's count, registers
     - 53,068, 13,907
     - 56,119, 14,095
   * - L over the core_clk registers
     - 2.244 ns
     - 2.451 ns

The test itself, from the workload's test phase and the configuration
``signoff/power_mbist_test.toml`` on its window: 5,129 cycles from the rise
of mbist_start to mbist_done (37.4 us), 166.93 mW at the typical corner
(clock 20.72, sequential 55.01, logic 10.54, macros 80.66, against the
plan's estimate of 94.5 mW in the macros), and a static drop of 0.23% on
VDD and 0.25% on VSS. The self-test costs 0.59 mW while streaming: its new
flops are clocked only during a test and the compare's inputs are held at 0
outside test reads.

Equivalence of revision T with mbist_start tied low against bnr_lp's RTL
was tried three times with ``make equivalence-mbist-lp``, each on revision
T's synthesized netlist without its three test ports. With the job as for
the other products the checker gave no answer (exit 2): the designs may
differ from some power-up, and no difference was found after a reset. With
both resets named and held four cycles it ran out of its budget after 1,284
s without a relation between the registers. With the unreset start register
free after the resets and bnr_lp's synthesis stages as hints, it ran out
after 1,441 s, found no relation and no run in which the designs part. The
outcome is therefore open: not proved and not refuted. The evidence that
revision T keeps bnr_lp's function with the test idle is the locked runs'
checks, unchanged in revision T's bench, on its RTL and netlists.
