Runs
====

Every run that decided something has a record here, and the ECO rounds have a
log of their own (`ECO rounds <eco_rounds.rst>`_). Figures are at the slow
corner (1.08 V, 125 C) with 5% derates and 3% setup uncertainty unless a
record says otherwise. WNS and TNS are setup figures in ns at 7.575 ns, with
the 7.30 ns figure in brackets; the 150 MHz grade's are at 6.66 ns and the
square derivative's at 7.30 ns. Hold is not judged before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - `1 first synthesis <01_first_synthesis.rst>`_
     - before 2ecf992
     - synthesis at 8, 16, 20 segments
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,033,618 at 8
   * - `2 bilateral alone <02_bilateral_alone.rst>`_
     - c96c045
     - synthesis of bnr_bilateral
     - -0.61 (pre-repair, 7.30)
     - -11.9
     - n/a
     - n/a
     - n/a
     - 130,835
   * - `3 first placement <03_first_placement.rst>`_
     - before 2ecf992
     - detailed placement, global-route trial
     - +0.449 (+0.182)
     - 0
     - not judged
     - 8,668
     - n/a
     - 1,300,566
   * - `4 gaps, ties, 7.30 ns synthesis <04_gaps_ties.rst>`_
     - 9091274
     - detailed placement, global route
     - +0.248 (-0.019)
     - 0 (-0.019)
     - not judged
     - 180
     - n/a
     - 1,282,120
   * - `5 mutants and coverage <05_mutants.rst>`_
     - 9091274
     - RTL checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `6 bilateral split <06_bilateral_split.rst>`_
     - f613287
     - detailed placement, global route
     - +0.815 (+0.548)
     - 0 (0)
     - not judged
     - 431
     - n/a
     - 1,311,503
   * - `7 first full pass <07_first_full_pass.rst>`_
     - 2ee357c
     - routed GDS, whole sign-off
     - +0.668 (+0.445 flow)
     - 0
     - +0.060 fast
     - 469 (global)
     - 0
     - 1,356,687
   * - `8 idle cycles freeze the schedule <08_idle_freeze.rst>`_
     - e7dde98, 895a19d
     - routed GDS, SIGNOFF PASS at 895a19d
     - +0.613 (+0.390 flow)
     - 0
     - +0.043 fast
     - 117 (global)
     - 0
     - 1,359,470
   * - `9 the frozen base signed off again <09_frozen_base.rst>`_
     - 79e1843
     - routed GDS, SIGNOFF PASS, recorded
     - +0.613 (+0.382 flow)
     - 0
     - +0.043 fast
     - 117 (global)
     - 0
     - 1,359,470
   * - `10 ECO round 1 at 7.30 ns <10_eco_round1.rst>`_
     - aed7d18
     - ECO database, SIGNOFF PASS at 7.30 ns, recorded
     - (+0.339)
     - 0
     - +0.102 fast
     - n/a (incremental)
     - 0
     - 1,366,272
   * - `11 release 1.0 <11_release.rst>`_
     - 3f0a96c
     - both revisions, SIGNOFF PASS with --release
     - +0.613 (+0.339)
     - 0
     - +0.043 fast (+0.102)
     - n/a
     - 0
     - 1,359,470 (1,366,272)
   * - `12 150 MHz grade, round 1 <12_grade150_round1.rst>`_
     - f85ce5a
     - grade database, SIGNOFF PASS at 6.66 ns, recorded
     - +0.117 at 6.66
     - 0
     - +0.065 fast
     - n/a (incremental)
     - 0
     - 1,361,056
   * - `13 release 1.1 <13_release.rst>`_
     - b909c64
     - three revisions, SIGNOFF PASS with --release
     - +0.613 (+0.339), +0.117 at 6.66
     - 0
     - +0.043 fast (+0.102), +0.065
     - n/a
     - 0
     - 1,359,470 (1,366,272), 1,361,056
   * - `14 revision B's boundary sweep <14_revb_bench.rst>`_
     - ae21ff6
     - bench on the released RTL (fails, as H1 predicts) and on revision B's RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `15 revision B on the three released databases <15_revb_layout.rst>`_
     - ae21ff6
     - three routed revision B databases, own checks pass
     - +0.606 (+0.332), +0.071 at 6.66 (own reading)
     - 0
     - +0.047 fast (+0.102), +0.070
     - n/a (incremental)
     - 0
     - 1,359,503 (1,366,305), 1,361,088
   * - `16 revision B signed off <16_revb_signoff.rst>`_
     - ae21ff6
     - three revisions B, SIGNOFF PASS, recorded
     - +0.613 (+0.339), +0.117 at 6.66
     - 0
     - +0.043 fast (+0.102), +0.065
     - n/a
     - 0
     - 1,359,503 (1,366,305), 1,361,088
   * - `17 release 1.2 <17_release.rst>`_
     - 0a25474
     - three revisions B, SIGNOFF PASS with --release
     - +0.613 (+0.339), +0.117 at 6.66
     - 0
     - +0.043 fast (+0.102), +0.065
     - n/a
     - 0
     - 1,359,503 (1,366,305), 1,361,088
   * - `18 square floorplan <18_square_floorplan.rst>`_
     - 8f36f68
     - square derivative: six global route trials of the floorplan
     - +0.348 first cut, +0.206 final (placed, at 7.30)
     - 0
     - not judged
     - 1,984 first cut, 43 final
     - n/a
     - 1,308,046 placed
   * - `19 square signed off <19_square_signoff.rst>`_
     - 62af77f
     - square derivative, routed GDS, SIGNOFF PASS, recorded
     - +1.193 at 7.30
     - 0
     - +0.135 slow, +0.066 fast
     - 50 at global route, 0 after detailed route
     - 0
     - 1,358,320
   * - `20 release 1.3 <20_release.rst>`_
     - 8437b27
     - three revisions B and the square, SIGNOFF PASS with --release
     - +0.613 (+0.339), +0.117 at 6.66; square +1.193 at 7.30
     - 0
     - +0.043 fast (+0.102), +0.065; square +0.066
     - n/a
     - 0
     - 1,359,503 (1,366,305), 1,361,088; square 1,358,320
   * - `21 revision R's bench <21_retain_bench.rst>`_
     - 5d77f36
     - retention runs, fail on revision B's RTL and pass on revision R's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `22 revision R's coring alone <22_retain_coring.rst>`_
     - 1448eca
     - synthesis of the patched coring, golden netlist
     - threshold stage +2.264, retain stage +2.594 (pre-repair)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - `23 revision R's round 1 <23_retain_round1.rst>`_
     - 9c4cfa7
     - round 1 on bnr_b, routed, own checks
     - +0.275 (flow)
     - 0
     - +0.140 slow, +0.063 fast (flow)
     - 0 after detailed route
     - 0
     - n/a
   * - `24 revision R signed off <24_retain_signoff.rst>`_
     - 9c4cfa7
     - revision R, SIGNOFF PASS, recorded
     - +0.346
     - 0
     - +0.132 slow, +0.060 fast
     - n/a
     - 0
     - 1,391,200
   * - `25 release 1.4 <25_release.rst>`_
     - 94b06d7
     - three revisions B, the square and revision R, SIGNOFF PASS with --release
     - +0.613 (+0.339), +0.117 at 6.66; square +1.193 at 7.30; revision R +0.346
     - 0
     - +0.043 fast (+0.102), +0.065; square +0.066; revision R +0.060
     - n/a
     - 0
     - 1,359,503 (1,366,305), 1,361,088; square 1,358,320; revision R 1,391,200
   * - `26 the retain stage read by the round and by sign-off <26_retain_eco_correlation.rst>`_
     - ef3c947
     - revision R's final database timed at 7.30 ns by two timers on two extractions
     - (-0.000 round, +0.071 sign-off; +0.070 after the fix)
     - 0
     - +0.132 slow, +0.060 fast
     - n/a
     - n/a
     - 1,391,200
   * - `27 revision R at 137 MHz <27_retain_eco_round1.rst>`_
     - 6163390
     - round 1 on revision R's final database, nothing to repair, SIGNOFF PASS at 7.30 ns, recorded
     - (+0.071)
     - 0
     - +0.132 slow, +0.060 fast
     - n/a (no change)
     - 0
     - 1,391,200
   * - `28 release 1.5 <28_release.rst>`_
     - aaa49a4
     - six products, SIGNOFF PASS with --release
     - +0.613 (+0.339), +0.117 at 6.66; square +1.193 at 7.30; revision R +0.346 (+0.071)
     - 0
     - +0.043 fast (+0.102), +0.065; square +0.066; revision R +0.060 (+0.060)
     - n/a
     - 0
     - 1,359,503 (1,366,305), 1,361,088; square 1,358,320; revision R 1,391,200
   * - `29 power breakdown of bnr_retain_eco <29_lp_breakdown.rst>`_
     - 3070d78
     - sign-off's power check on the streaming and idle windows, load fractions of 18 register groups
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 127.61 mW streaming, 88.50 mW idle
   * - `30 low-power derivative <30_lp_layout.rst>`_
     - e6ff45b
     - bnr_lp from RTL to GDS, power recovery, power on three windows
     - (+0.158)
     - 0
     - +0.084 slow, +0.035 fast
     - 1,626 tracks at global route
     - 0
     - 1,373,314
   * - `31 bnr_lp signed off <31_lp_signoff.rst>`_
     - 8112acb
     - SIGNOFF PASS at 7.30 ns, recorded; 107.79 mW streaming, 7.74 mW idle
     - (+0.210)
     - 0
     - +0.121 slow, +0.036 fast
     - n/a (routed)
     - 0
     - 1,373,314
   * - `32 release 1.6 <32_release.rst>`_
     - 9027f83
     - seven products, SIGNOFF PASS with --release
     - as run 28; bnr_lp (+0.210)
     - 0
     - as run 28; bnr_lp +0.036 fast
     - n/a
     - 0
     - as run 28; bnr_lp 1,373,314
   * - `33 revision T from RTL to GDS <33_mbist_layout.rst>`_
     - 3b9e1e1
     - bnr_mbist from RTL to GDS with an electrical ECO stage, own checks
     - (+0.123 on the flow's extraction, +0.209 by sign-off)
     - 0
     - +0.142 slow, +0.037 fast
     - 2,192 tracks at global route
     - 0
     - 1,414,568
   * - `34 bnr_mbist signed off <34_mbist_signoff.rst>`_
     - 3b9e1e1
     - SIGNOFF PASS at 7.30 ns, recorded; 108.38 mW streaming, 7.55 mW idle, test 166.93 mW
     - (+0.209)
     - 0
     - +0.133 slow, +0.035 fast
     - n/a (routed)
     - 0
     - 1,414,568
   * - `35 release 1.7 <35_release.rst>`_
     - b95b906
     - eight products, SIGNOFF PASS with --release
     - as run 32; bnr_mbist (+0.209)
     - 0
     - as run 32; bnr_mbist +0.035 fast
     - n/a
     - 0
     - as run 32; bnr_mbist 1,414,568
   * - `36 the busy hold <36_busy_hold.rst>`_
     - c37be14
     - handshake reset phase on fixed and unfixed RTL; four-cell ECO on the seven final databases, own checks, sign-off groups on four
     - as run 35 (+0.606, +0.331, +0.071, +1.129, +0.275, +0.145, +0.123 by the script)
     - 0
     - as run 35
     - n/a (routed)
     - 0
     - as run 35 plus 148.8 each
   * - `37 release 1.8 <37_release.rst>`_
     - 66ebdc1
     - eight products with the busy hold, SIGNOFF PASS with --release
     - bnr_b +0.612, bnr_eco_b (+0.338), bnr_150_b +0.117 at 6.66, square (+1.193), bnr_retain +0.346, bnr_retain_eco (+0.071), bnr_lp (+0.210), bnr_mbist (+0.209)
     - 0
     - +0.043 to +0.102 fast, as run 35
     - n/a
     - 0
     - as run 35 plus 148.8 each
