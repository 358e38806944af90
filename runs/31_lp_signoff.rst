Run 31: bnr_lp signed off
=========================

From a clean checkout of 8112acb, ``make lp retain-cases lp-own-checks``
rebuilt the low-power derivative to its GDS (final DEF b2c651b6, equal to run
30's) and passed its own checks, and ``signoff run signoff/bnr_lp.toml
--record`` ended in **SIGNOFF PASS**, 29 checks passed, in 55 minutes with
the build. A first attempt at 282ef05 stopped in the own checks, because the
idle power window ran its workload before revision R's cases were made;
8112acb makes the power windows wait for them.

.. code-block:: text

   PASS  slack        42 of 42 items passed
      setup/func/slow_1p08V_125C : 0.2095 ns, u_coarse.phase[0] to u_coarse.u_window.u_reduce.vertical_outer[12]
      hold/func/slow_1p08V_125C : 0.12121 ns, u_level0.g_macro[9].u_macro.address[5] to its macro's A_ADDR[5]
   PASS  power        total : 107.8 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  goals        6 of 6 items passed
   PASS  ir           drop/VDD : 0.23725 % (at most 3)
   PASS  clocks       port_skew/func/slow_1p08V_125C/core_clk : 0.088876 ns, mean 2.244; slew 64.5 ps
   PASS  coverage     lines 100 %, branches 97.756 % (392 of 401)
   PASS  mutants      30 of 30 caught; control 19 of 20 caught (survivor 98)
   PASS  drc          ran 862 KLayout rules, 0 markers
   PASS  lvs          compared 134799 instances, 67242 nets and 135 ports
   SIGNOFF PASS bnr_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks of the same build: the floorplan check held every target on
the final DEF (starting utilisation 52.8%, eight chains of 1,760 or 1,761
flops on core_clk and 1,655 on ring_clk); the synthesized, placed and routed
netlists proved equal to the low-power RTL; the scan flush shifted 6,309
cycles through all eight chains with 0 mismatches; the four-state reset check
found every control output known from the first cycle after each reset on
the low-power RTL and on the routed netlist; and the idle window read 7.74
mW against its limit of 15 mW.

Before and after
----------------

Power is at the typical corner on the workload, timing at the slow corner
with 5% derates at 7.30 ns, from sign-off's runs on both layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - bnr_retain_eco (runs 27, 29)
     - bnr_lp (run 31)
   * - power, streaming
     - 127.61 mW
     - 107.79 mW
   * - power, idle
     - 88.50 mW
     - 7.74 mW
   * - power, whole run
     - 113.26 mW
     - 78.17 mW
   * - clock network, streaming
     - 22.79 mW
     - 19.75 mW
   * - flops, streaming
     - 73.52 mW
     - 58.95 mW
   * - combinational, streaming
     - 18.45 mW
     - 16.36 mW
   * - macros, streaming
     - 12.85 mW
     - 12.73 mW
   * - setup
     - +0.071 ns
     - +0.210 ns
   * - hold, slow and fast
     - +0.132, +0.060 ns
     - +0.121, +0.036 ns
   * - shift, setup and hold
     - +5.775, +0.060 ns
     - +5.484, +0.036 ns
   * - mean clock arrival, slow
     - 2.210 ns
     - 2.244 ns
   * - port skew, core_clk, slow
     - not recorded
     - 0.089 ns
   * - cells, flops, clock gates
     - 68,820, 13,907, 5
     - 66,405, 13,979, 78
   * - cell area
     - 1,391,200 um2
     - 1,373,314 um2
   * - static drop, VDD
     - 0.21%
     - 0.24%
   * - frame rate, latency slack
     - 109.59 fps, 302 cycles
     - 109.59 fps, 302 cycles
   * - branches covered
     - 99.8%
     - 97.8%

By unit while streaming, the coarse bank fell from 13.57 to 5.52 mW, level 0
with its capture flops, write data and reduce from 15.91 to 13.47 mW,
the coarse window from 21.13 to 17.95 mW and the expand from 4.46 to 2.50
mW; the bilateral (17.11 to 16.49 mW) and the coring (13.29 to 12.56 mW)
load in every cycle and barely moved. The largest register groups:

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - bnr_retain_eco
     - bnr_lp
   * - coarse write buffer data
     - 768
     - 4.65 mW
     - 0.96 mW
   * - level-0 read capture
     - 576
     - 3.54 mW
     - 1.50 mW
   * - G1 delay line (window)
     - 576
     - 4.84 mW
     - 4.81 mW
   * - coarse hit data and hit data late
     - 384
     - 1.99 mW
     - 0.14 mW
   * - coarse read capture
     - 192
     - 1.20 mW
     - 0.71 mW
   * - coring E1 and G0 lines
     - 672
     - 5.09 mW
     - 4.99 mW

Against run 29's estimate of 23.2 mW, the levers saved 19.8 mW while
streaming; the stop of the schedule clock saved 80.8 mW while idle, against
an estimated 78 mW or more. Lever by lever, the flops' own power of each
gated group fell as below, against the flop part of run 29's estimate (6 of
its 7.64 uW a flop); the clock network's 3.04 mW and the logic's 2.09 mW
cannot be split by group.

.. list-table:: Flop power of the gated groups while streaming, mW
   :header-rows: 1

   * - lever
     - flops
     - bnr_retain_eco
     - bnr_lp
     - saved
     - estimated
   * - level-0 read capture
     - 576
     - 3.54
     - 1.50
     - 2.04
     - 2.69
   * - level-0 row write data
     - 192
     - 1.05
     - 0.63
     - 0.42
     - 0.90
   * - coarse write buffer entries
     - 896
     - 5.43
     - 1.15
     - 4.28
     - 4.72
   * - coarse read capture
     - 192
     - 1.20
     - 0.71
     - 0.49
     - 0.68
   * - coarse hit data, early and late
     - 384
     - 1.99
     - 0.14
     - 1.85
     - 2.31
   * - coarse write data
     - 192
     - 1.22
     - 0.27
     - 0.95
     - 1.01
   * - window lanes
     - 240
     - 1.26
     - 0.33
     - 0.93
     - 1.20
   * - window tails and requests
     - 172
     - 0.94
     - 0.23
     - 0.71
     - 0.81
   * - detail holds, tail and sources
     - 324
     - 1.64
     - 0.48
     - 1.16
     - 1.76
   * - expand lanes, sums and requests
     - 452
     - 2.42
     - 0.83
     - 1.59
     - 2.13
   * - total
     - 3,620
     - 20.69
     - 6.27
     - 14.42
     - 18.21

Every lever saved less than estimated, by 10 to 50%: a gated flop still draws
its leakage and the internal power of a switching data pin (about 1.2 uW in
the write buffer, more where the data changes every cycle, as the row write
data's G0 quad does), which the estimate did not count.

What failed or was not checked
------------------------------

Control mutant 98 (feed_start inverted as the load condition of the
detail's feed_first) survives the locked bench; the bench is locked, so it
stays as a listed weakness. Branch coverage fell to 97.8%: nine branches are
not reached. Eight are the reset side of the RTL's assertion blocks on the
schedule clock, which no longer pulses during a core reset, since the block
is idle then; the ninth, the scan_mode side of the reset bypass, is not
reached in any product. Sign-off's rtl check leaves 154 of 45,265 compare points to random
runs, which the equivalence checker proved. Hold at the fast corner is
+0.036 ns, thinner than bnr_retain_eco's +0.060 ns, because hold was
repaired to 0 without the base's margin, as the plan asks.
