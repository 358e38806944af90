Run 9: the frozen base signed off again
=======================================

After run 8 the base was frozen, and three items of the review table (F1 to F3)
touched what signs it off. The workload's quads_per_cycle had counted the
128-cycle hold after its last stripe, so it read 0.9946 although the block
takes and gives a quad every cycle. At 7.30 ns that figure gives 108.997 fps
against the 109 fps goal of the ECO revision. The bench now measures the
sustained rate up to the last output quad of the last stripe that a further
stripe follows within the hold, and prints the whole window beside it:

.. code-block:: text

   FIGURE quads_per_cycle 1.0000
   sustained window: 15616 output quads in 15616 cycles, up to the last quad of stripe 1
   whole window: 23424 output quads in 23552 cycles, 0.9946 quads per cycle

The floorplan stage used to derive the outline, the channel heights and the
pin ranges from each netlist. These are now fixed settings, and the floorplan
check holds every layout to them (it fails on a copy of the placed DEF with one
macro moved by a site and one pin moved off its range). On the base's netlist
the floorplan stage wrote the same DEF as before. Three clean builds of the
base, one before and two after the change, at six and eight threads, gave a
final DEF with the SHA-256 of run 8, 432b4b89...; the ECO revision therefore
starts from the base database of the same make run.

The whole sign-off below ran from a clean checkout of commit 79e1843 with
--record, after the own checks (floorplan check, equivalence of the routed
netlist, scan flush, and the four-state reset check on the RTL and on the
routed netlist) had passed on the same build.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8 (895a19d)
     - run 9 (79e1843)
   * - final DEF, SHA-256
     - 432b4b89...
     - 432b4b89...
   * - setup slack, slow, 7.575 ns
     - +0.613 ns
     - +0.613 ns
   * - hold slack, slow and fast
     - +0.113, +0.043 ns
     - +0.113, +0.043 ns
   * - quads_per_cycle, frame_rate_fps
     - 0.9946, 105.04
     - 1.0000, 105.61
   * - die area (goal 3,540,000 to 3,560,000 um2)
     - 3,552,276 um2
     - 3,552,276 um2
   * - DRC (main and extra rules), LVS
     - 0 markers, passed
     - 0 markers, passed
   * - static drop on VDD, power
     - 0.20%, 106.96 mW
     - 0.20%, 106.96 mW
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks

The run passed 29 checks; frozen, rebuilt, levels and faults had nothing to
judge, and record wrote its 19 figures, of which only quads_per_cycle and
frame_rate_fps moved. DRC took 3,081 s, most of the run.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths
-----------

Setup at the slow corner, mode func (gates between the launching and the
capturing flop, slack in ns):

.. code-block:: text

   +0.613  u_coarse.u_bank.g_macro[1].capture_hit -> u_coarse.u_window.lane[145]/D, 11 gates
   +0.745  u_coarse.u_bank.g_macro[1].capture_hit -> u_coarse.u_window.lane[3]/D, 11 gates
   +0.758  u_coarse.u_bank.g_macro[1].capture_hit -> u_coarse.u_window.lane[99]/D, 11 gates

The three start at the coarse macro's read-hit flag, which selects the write
buffer's data over the macro's read data for all 48 bits of a lane. On the worst
one an sg13g2_a22oi_1 drives 113 fF with a 1.47 ns slew and takes 1.23 ns.

Hold at the fast corner, mode func:

.. code-block:: text

   +0.043  u_level0.row_write_data[95] -> u_level0.g_macro[4].u_macro.u_sram.macro/A_DIN[47], 3 gates
   +0.060  u_level0.g_macro[7].u_macro.address[1] -> u_level0.g_macro[7].u_macro.u_sram.macro/A_ADDR[1], 1 gate
   +0.063  u_schedule_clock.hold_count[7] -> u_level0.g_macro[0].u_macro.read_capture[0]/D, 2 gates

Electrical, mode func, worst item of each kind (limit, value, slack):

.. code-block:: text

   slew, slow          remap20170/B                                   2.507  2.307  +0.200 ns
   capacitance, slow   rebuffer11196/Y                                300.0  249.4  +50.6 fF
   fanout, slow        _042321_/Y                                         8      8      0
   slew, fast          u_level0.g_macro[6].u_macro.u_sram.macro/A_DIN[5]  0.380  0.120  +0.260 ns

Not checked, as in run 8: metal density (the DRC check's note), and the inside
of the SRAM macros, which DRC and LVS take as the kit's black boxes.
