Run 18: the square derivative's floorplan, from the first cut to no overflow
============================================================================

The square derivative starts from revision B's RTL, synthesized at 7.30 ns
(55,535 cells, 13,674 registers). Its floorplan stage takes each region's
cell area by connectivity (review item S1): every gate goes with the
register, macro or output port that its output reaches first. The first cut
followed the plan: two macros a row around one central gap of 130 um, the
level-0 macros of each channel in index order, the coring shadow in channel A,
the bilateral with its settings and its D1 feed in the west column, and each
channel as high as its cells need, at least 16 rows between its halos. Each
trial below went through global placement, scan stitching, detailed
placement and a global route trial, at about 15 seconds a trial on eight
threads. Timing is at the slow corner at 7.30 ns with 0.219 ns of setup
uncertainty, scan flops and 5% derates, on placement and global-route
estimates.

First cut
---------

The global route overflowed by 1,984 (587 on Metal2, 1,057 on Metal3, 317 on
Metal5), while placed timing had +0.348 ns. The congestion map
(``18_square_first_cut_congestion.png``) shows the central gap between
rows 2 and 5 and the middle of channel B in red, and a detour round the east
end of rows 4 and 5. Counting the nets that cross each pair of back-to-back
rows gave 373 for rows 2 and 3 and 555 for rows 4 and 5, against about 325
tracks of Metal2 and Metal4 in the gap after the routing adjustments.

Three causes came out of the reports. Channel C (15,404 um2 of capture flops
planned) was left almost empty, so the placer filled it with 12,133 um2 of
the level-0 reduce and 7,894 um2 of write-data registers from channel B, and
their wires crossed rows 4 and 5 as well. The gap holds no cells, but global
routing held back 65% of its Metal2 for pin access. And in channel B, 608
nets crossed the gap's east edge from west to east: the read data of every
macro in the west slots met that of the east slots at the reduce's lanes and
at the output select.

.. code-block:: text

   region planned_cell_um2 placed_cell_um2 row_um2 utilisation
   west 405869 432299 626915 69.0%
   east 225967 242609 351369 69.0%
   A 92137 78395 166184 47.2%
   B 143793 142508 250782 56.8%
   C 15404 44456 105759 42.0%
   D 352600 371988 571248 65.1%

The coring shadow planned for channel A did not go there: only 2,310 um2 of
its 76,640 um2 landed in A, and the placer kept it beside the active copies
and lookups in the east column, which load from its 1,056 outputs. Channel A
took 25,728 um2 of the bilateral and 16,056 um2 of lookups instead.

Changes
-------

Each trial kept the changes before it, except trial b, which was undone.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow (Metal2, Metal3, Metal4, Metal5)
     - placed WNS (ns)
     - global-route WNS (ns)
   * - a
     - first cut
     - 1,984 (587, 1,057, 23, 317)
     - +0.348
     - +0.352
   * - b
     - channel C at 12 rows instead of 16
     - 2,128 (60, 1,629, 25, 414)
     - +0.500
     - +0.118
   * - c
     - Metal2 at Metal4's share (0.15) in the gap's strips, the base's 0.65
       elsewhere
     - 1,647 (124, 1,155, 11, 357)
     - +0.348
     - +0.336
   * - d
     - level-0 macros west or east by index modulo 4
     - 1,492 (111, 1,030, 6, 345)
     - +0.061
     - +0.570
   * - e
     - coring shadow planned in the east column, so channels A and C fall to
       16 rows and B grows to 200 um
     - 298 (45, 204, 4, 45)
     - -0.019
     - +0.442
   * - f
     - channel B at least 238 um high
     - 43 (23, 14, 1, 5)
     - +0.206
     - +0.448

Trial b made channel C too thin for the horizontal wires of its own macros,
and its overflow moved to Metal3 in C. Trial d follows the synthesized
netlist: the output select ORs the read data of macros 0 and 1, 2 and 3 and
so on, and each reduce lane takes macros l, l + 4 and l + 8. With macros
whose index modulo 4 is 0 or 1 in the west slots, lanes 0 and 1 and three of
the output pairs close in the west half and the rest in the east half. Still,
612 nets crossed channel B's middle, since the four taps, the output select's
upper levels and the reduce meet there. At 3.2 horizontal tracks per um of
height on Metal3 and Metal5 after the adjustments, with a fifth taken by the
channel's own cells, B needs 612 / 3.2 / 0.8 = 238 um, which trial f gives
from channel D.

Final floorplan
---------------

.. code-block:: text

   outline: core 1861.44 x 1859.76 um (1.001:1), starting utilisation 53.1%
   columns: west 307.20 um, east 231.28 um, 73.5% of their rows
   channel A: height 79.38 um, 19.7% of its rows
   channel B: height 238.14 um, 49.8% of its rows
   channel C: height 79.38 um, 19.6% of its rows
   channel D: height 432.62 um, 64.6% of its rows
   outline: die 1881.60 x 1882.44 um, 3541999 um2
   routing: Metal2 share 0.65 over the cells, 0.15 in the gap's strips

   region planned_cell_um2 placed_cell_um2 row_um2 utilisation
   west 405869 385469 559964 68.8%
   east 302607 291032 418320 69.6%
   A 15497 34020 101173 33.6%
   B 143793 182253 315792 57.7%
   C 15404 43344 105759 41.0%
   D 352600 371928 571248 65.1%

The columns plan at 73.5% and place at 69%, because the placer moves some of
their cells into the ends of channels A, C and D beside them. The congestion
map of trial f is ``18_square_congestion.png``; the gap and channel B stay
under 100% but for a few gcells. The worst placed paths are the bilateral's
D1 feed (+0.206 ns, 24 levels) and the level-0 reduce (+0.228 ns, 24
levels); expand's lane registers have more room. The floorplan check passes
on the placed DEF, and fails on a copy with one macro moved by five sites,
one turned, a stream-in pin moved off its range and a cell in the gap.

Unchecked
---------

The trials ran on one seed of the placer. Trial e changed the plan and two
floors at once, because both follow from the shadow's place; we did not run
them apart.
