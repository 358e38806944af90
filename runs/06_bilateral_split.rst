Run 6: the bilateral's long stages split
========================================

Run 4 left the bilateral's weight-product stage as the worst path of the
block, 28 levels from range_weight to product and -0.019 ns at 7.30 ns. The
stage was split in the RTL: the nine weight products became Booth partial
products compressed in one stage and finished in the next, and E2 is added
inside the final multiply, so the bilateral has nine stages instead of eight.
E1_DELAY moved from 68 to 72 and the latency from 10W + 77 to 10W + 81. The
flow is that of run 4, from a clean checkout of commit f613287.

.. code-block:: text

   synthesized cells 55,204 (13,666 flops), placed cells 63,260
   outline: core = 1133598 + 1231399 / 0.53 = 3456992 um2, core 2352.00 x 1470.42 um
   placed WNS +0.815 ns at 7.575 (TNS 0), +0.548 ns at 7.30 (TNS 0)
   worst path u_coarse.u_bilateral.scaled_rows[1] -> scaled[24]
   global route: WNS +0.843 ns at 7.575, overflow 431 tracks, all gcells with free tracks
   scan: seven core_clk chains of 1,718 or 1,719 flops, one ring_clk chain of 1,639
   equivalence of the synthesized and placed netlists with the RTL: proved, 19 and 18 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 6
   * - synthesized cells
     - 53,943
     - 55,204
   * - placed cells
     - 62,049
     - 63,260
   * - cell area (um2)
     - 1,282,120
     - 1,311,503
   * - WNS at 7.575 ns
     - +0.248
     - +0.815
   * - WNS at 7.30 ns
     - -0.019
     - +0.548
   * - global-route overflow (tracks)
     - 180
     - 431

The split cost 331 flops and about 29,000 um2 of cells, and the outline grew
with it by 0.8% in each direction. The worst path is still in the bilateral,
now at the numerator's scaled sum, with 0.55 ns to spare at 7.30 ns.

Not checked: hold (clock tree not built), detailed routing.
