Run 3: first placement
======================

The first full flow through detailed placement, on the RTL before the
testbench landed, at NOISE_SEGMENTS = 8, synthesized at 7.575 ns, with 100 um
row gaps holding cells at 30% density and one tie cell for every constant
macro pin.

.. code-block:: text

   placed cells 64,682, cell area 1,300,566 um2
   placed WNS +0.449 ns at 7.575, +0.182 ns at 7.30 (placement parasitics)
   worst paths: bilateral range_weight -> product, 26 to 36 levels with buffers
   global-route trial: overflow 8,668 tracks, 6,818 on Metal2

Channel cell area against channel area (review finding R7):

.. list-table::
   :header-rows: 1

   * - channel
     - height (um)
     - planned cells (um2)
     - placed cells (um2)
     - free area (um2)
     - placed utilisation
   * - north
     - 90.7
     - 197,401
     - 165,158
     - 387,870
     - 42.6%
   * - spine
     - 355.3
     - 544,258
     - 591,445
     - 1,005,510
     - 58.8%
   * - south
     - 240.4
     - 462,035
     - 543,963
     - 878,865
     - 61.9%

Two causes decided the next run. The overflow sat in the two gaps and at the
gap mouths into the north channel: about 640 nets cross the back-to-back rows
2 and 3, and the gaps also held cells whose pins used Metal2. And 2,532 of the
placed cells were tie cells, one for each bit-mask and BIST pin of the macros,
while another 1,967 buffers carried the constant reset pins of flops without
reset.

Not checked: hold, which is not judged with ideal clocks (-0.735 ns).
