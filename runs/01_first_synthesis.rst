Run 1: first synthesis at NOISE_SEGMENTS 8, 16 and 20
=====================================================

The RTL of all units, before the testbench landed, was synthesized at the slow
corner with scan-ready flops, kept registers and the kit's LEF for wire loads,
once for each value of NOISE_SEGMENTS at the ends and middle of the accepted
range (review finding R10).

.. list-table::
   :header-rows: 1

   * - NOISE_SEGMENTS
     - cells
     - flops
     - synthesis buffers
     - cell area, no macros (um2)
   * - 8
     - 53,895
     - 13,336
     - 2,503
     - 1,033,618
   * - 16
     - 59,168
     - 15,384
     - 3,026
     - 1,164,876
   * - 20
     - 61,565
     - 16,408
     - 3,255
     - 1,227,865

One segment costs about 640 cells and 16,200 um2 in the four planes, shadow
and active flops included. The planned 32,000 placed cells cannot be reached
at any value: the block is flop-heavy (settings shadow and active copies,
capture flops at every macro, the coarse write buffers, the window's G1 delay
line and the coring pipelines), and the kit's cells are small, so the mapped
logic counts many cells. NOISE_SEGMENTS is therefore set to 8, the nearest
value, and the specification corrects the planned size to about 62,000 placed
cells.

Not checked in this run: timing beyond the synthesis estimate.
