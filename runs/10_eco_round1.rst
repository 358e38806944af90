Run 10: ECO round 1 at 7.30 ns
==============================

The ECO revision raises the core clock to 137 MHz (7.30 ns) on the routed base
of run 9. Read at 7.30 ns with the base's 0.227 ns of setup uncertainty, the
base already met setup with +0.331 ns, so the round's setup repair, limited to
sizing, buffering and swaps of like pins, found nothing to do. The base's
thinnest margin was hold at the fast corner, at an SRAM input, and the round
spent its change there.

The first version of the round read the wires that the base's final stage had
extracted. Its first try, with the base flow's hold margin of 0.1 ns, added
1,865 cells, resized 278 and moved 116, one of them 21.4 um: 3.3% of the base
and a move over 20 um, both over the round's limits. With a margin of 0.06 ns
it touched 932 cells (1.39%) and moved none, and a partial sign-off of that
database (timing, electrical, frozen) passed with +0.339 ns of setup and
+0.097 ns of hold. The same partial run showed the flow's reading 44 ps
better than sign-off's on setup:

.. code-block:: text

   flow, base at 7.30 ns     setup_wns 0.382  hold_func_fast 0.035
   sign-off, after round 1   setup_slack_ns=0.33881 hold_slack_ns=0.096501

The platform's RC settings leave the vias a tenth of the technology LEF's
resistance in the database, and sign-off extracts with the LEF's values. The
round, and the hand-off views, now extract the wires that way themselves
(commit aed7d18), so the round starts from sign-off's reading:

.. code-block:: text

   eco: before setup_wns 0.331 hold_func_slow 0.126 macro_hold_func_slow 0.126 flop_hold_func_slow 0.235
               hold_func_fast 0.047 macro_hold_func_fast 0.047 flop_hold_func_fast 0.064
   eco: after  setup_wns 0.332 hold_func_slow 0.241 macro_hold_func_slow 0.241 flop_hold_func_slow 0.304
               hold_func_fast 0.102 macro_hold_func_fast 0.106 flop_hold_func_fast 0.102

Only one SRAM input lay under 0.06 ns, but the repair also pads the ends that
meet its margin, and it added 931 cells and resized 92 (1.53% of the base).
No cell of the base moved, and the changed nets were routed again with no
router violation and no antenna fault.

The own checks passed on a clean build of commit aed7d18: the comparison with
the base (cells touched, moves, macros, pins, supply wires and the 2,284 clock
tree cells), which fails on a broken copy with a moved macro, pin and cell, a
resized clock buffer and a changed supply wire; equivalence of the routed
netlist with the base's routed netlist and with the RTL; the scan flush of the
eight chains with no mismatch; and the four-state reset check on the routed
netlist.

The whole sign-off of the ECO revision ran from that clean build with
--record and passed 30 checks, frozen among them; rebuilt, levels and faults
had nothing to judge, and record wrote its 20 figures. DRC took 2,673 s.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 336 s
   PASS  drc          3 of 3 items passed, 2673 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS bnr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 9)
     - ECO revision (run 10)
   * - core period
     - 7.575 ns
     - 7.30 ns
   * - setup slack, slow
     - +0.613 ns
     - +0.339 ns
   * - hold slack, slow and fast
     - +0.113, +0.043 ns
     - +0.225, +0.102 ns
   * - shift mode, setup and hold
     - +5.775, +0.043 ns
     - +5.775, +0.102 ns
   * - cells, cell area
     - 66,840, 1,359,470 um2
     - 67,771, 1,366,272 um2
   * - added, resized, moved, removed; nets rerouted
     -
     - 931, 92, 0, 0; 2,063
   * - power on the workload, clock tree's share
     - 106.96 mW, 21.59 mW
     - 110.75 mW, 22.42 mW
   * - static drop on VDD
     - 0.20% (2.41 mV)
     - 0.21% (2.49 mV)
   * - core_clk skew, port registers off the mean
     - 0.249, 0.067 ns
     - 0.249, 0.067 ns
   * - frame rate (goal)
     - 105.61 fps (105)
     - 109.59 fps (109, eco_frame_rate_fps)
   * - DRC (main and extra rules), LVS
     - 0 markers, passed
     - 0 markers, passed

The hand-off views of the revision read back +0.332 ns of setup at slow and
+0.241 and +0.104 ns of hold at slow and fast, within 16 ps of sign-off.

Worst paths
-----------

Setup at the slow corner, mode func (gates between the launching and the
capturing flop, slack in ns). The paths are the base's, 0.275 ns shorter in
period:

.. code-block:: text

   +0.339  u_coarse.u_bank.g_macro[1].capture_hit -> u_coarse.u_window.lane[145]/D, 11 gates
   +0.469  u_coarse.u_bank.g_macro[1].capture_hit -> u_coarse.u_window.lane[3]/D, 11 gates
   +0.483  u_coarse.u_bank.g_macro[1].capture_hit -> u_coarse.u_window.lane[99]/D, 11 gates

Hold at the fast corner, mode func. The worst ends are SRAM inputs again, now
above +0.1 ns:

.. code-block:: text

   +0.102  u_level0.g_macro[1].u_macro.address[3] -> u_level0.g_macro[1].u_macro.u_sram.macro/A_ADDR[3], 1 gate
   +0.103  u_coarse.u_bank.g_macro[2].memory_address[6] -> u_coarse.u_bank.g_macro[2].u_macro.macro/A_ADDR[6], 0 gates
   +0.105  u_coarse.u_bank.g_macro[0].memory_address[3] -> u_coarse.u_bank.g_macro[0].u_macro.macro/A_ADDR[3], 0 gates

Electrical, mode func, worst item of each kind (limit, value, slack), the
same items as in the base:

.. code-block:: text

   slew, slow          remap20170/B                                   2.507  2.307  +0.200 ns
   capacitance, slow   rebuffer11196/Y                                300.0  249.5  +50.5 fF
   fanout, slow        _042321_/Y                                         8      8      0
   slew, fast          u_level0.g_macro[6].u_macro.u_sram.macro/A_DIN[5]  0.380  0.120  +0.260 ns

Not checked, as in the base: metal density (the DRC check's note), and the
inside of the SRAM macros, which DRC and LVS take as the kit's black boxes.
