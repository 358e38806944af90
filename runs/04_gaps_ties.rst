Run 4: wider gaps without cells, grouped ties, synthesis at 7.30 ns
===================================================================

Three fixes from run 3 went in together. The row gaps were widened from 100
to 130 um and kept free of cells, with blockages also between back-to-back
rows inside the gaps, and the channel heights no longer count gap area as room
for cells. Tie cells were grouped, each driving at most eight pins beside it,
and the constant reset pins were tied directly. Synthesis moved to a 7.30 ns
target: at 7.575 ns it placed at -0.453 ns, because it traded speed for area
on the bilateral, while at 7.30 ns it cost no area (53,943 cells against
53,968).

.. code-block:: text

   synthesized cells 53,943 (13,335 flops), placed cells 62,049
   placed WNS +0.248 ns at 7.575 (TNS 0), -0.019 ns at 7.30 (one endpoint)
   worst path u_coarse.u_bilateral.range_weight[0] -> product[20], 28 levels
   global route: overflow 180 tracks (Metal3 and Metal5 at two gap mouths)
   scan: seven core_clk chains of 1,670 or 1,671 flops, one ring_clk chain of 1,639
   equivalence of the synthesized and placed netlists with the RTL: proved, 18 s each

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - placed cells
     - 64,682
     - 62,049
   * - tie cells
     - 2,531
     - 1,888
   * - global-route overflow (tracks)
     - 8,668
     - 180
   * - WNS at 7.575 ns
     - +0.449
     - +0.248
   * - WNS at 7.30 ns
     - +0.182
     - -0.019

The worst path stays in the bilateral's weight-product stage, 28 levels
against the budget of about 20, so that stage is split in the RTL next.
Placed slack moved by about 0.3 ns between similar floorplan variants, so the
difference between runs 3 and 4 is within that noise.

Not checked: hold (clock tree not built), detailed routing.
