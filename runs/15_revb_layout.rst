Run 15: revision B on the three released databases
===================================================

Review item H1 is mended by gating the bilateral and coring boundaries into
the settings unit with advance, the enable of the schedule clock gate. In the
base's synthesized netlist the coring's boundary flop and the bilateral's
first-sample flop each feed one gate of the settings unit's target compare
(a nand3 and a nand4), so one AND gate on each flop's output is the whole
fix. ``eco/revb/golden_netlist.py`` makes it on the synthesized netlist and
writes the golden netlist. The equivalence checker proved the golden netlist
equal to the patched RTL (exit 0, 40 to 55 s), and the base's own synthesized
netlist different from it (exit 1, 162 s), so the job sees a missing fix.

``eco/revb/layout.tcl`` makes the same change on each released final
database, with a 4x buffer on the advance branch. It reads the database with
sign-off's extraction, adds the three cells beside their fan-in, places them
with every other cell locked, and routes the six nets whose pins changed. Each
revision took about 40 s at eight threads.

First attempts
--------------

The first script tapped advance at its driver with a 2x buffer as a third
load. The driver, an a22oi_1 beside the line scheduler at (216, 1304) um,
already drives two long wires, one of them 390 um to the slew buffer of the
schedule clock gate, and its output slew was 0.85 ns. The new path to the
coring's clock gate then met 7.575 and 7.30 ns with room but missed 6.66 ns:

.. code-block:: text

     3    0.063    0.850    0.749    4.148 ^ _045761_/Y (sg13g2_a22oi_1)
     2    0.070    0.239    0.514    4.662 ^ u_settings.advance_buffer/X (sg13g2_buf_2)
     1    0.004    0.051    0.243    4.905 ^ u_settings.coring_advance_and/X (sg13g2_and2_1)
     ...
     1    0.285    0.984    1.102    7.217 ^ rebuffer19479/Y (sg13g2_inv_2)
                                    -0.128   slack (VIOLATED)

The second attempt kept the tap and sized up the weak inverters at the far
end of both new paths (inv_1 to inv_2, inv_2 to inv_4). Setup then met
(+0.072 ns worst), but the two resized cells took their 2 mm wires to the
clock gates out for rerouting, and the new wires lowered the hold at two SRAM
inputs at the fast corner by under 1 ps: 0.0699 to 0.0692 ns at
u_level0.g_macro[7] A_ADDR[7] and 0.0701 to 0.0692 ns at coarse macro 3
A_DIN[0], under the grade's figures of 0.070 and 0.085 ns as the script reads
them. The script stopped on its hold floor, as it must.

The fix that stands puts the 4x buffer beside the driver and moves every load
of the driver onto it, the two new AND gates included. The driver then sees
one load and switches in 0.20 ns, and the buffer drives the branches at a
slew of 0.26 ns. No existing cell is resized and no long wire besides the
advance branch is routed again.

.. code-block:: text

     1    0.006    0.151    0.201    3.600 ^ _045761_/Y (sg13g2_a22oi_1)
     4    0.158    0.263    0.374    3.974 ^ u_settings.advance_buffer/X (sg13g2_buf_4)
     1    0.004    0.051    0.263    4.237 ^ u_settings.coring_advance_and/X (sg13g2_and2_1)
     ...
                                     0.551   slack (MET)

Results
-------

The three cells stand at the same places in every revision: the buffer at
(216.96, 1311.66) um beside its driver, the AND gates at (149.28, 990.36) and
(154.56, 975.24) um beside the nand3 and nand4 that they feed. Every other
cell kept its master and place, and 0 route and 0 antenna violations
remained after one detailed route.

.. list-table:: Own readings on sign-off's extraction, slow corner for setup (ns)
   :header-rows: 1

   * - revision
     - period
     - setup WNS before, after
     - new paths, coring and bilateral
     - hold slow, SRAM and flops
     - hold fast, SRAM and flops
     - cells touched
     - nets rerouted
   * - bnr_b
     - 7.575
     - +0.606, +0.606
     - +1.452, +1.535
     - +0.126, +0.235
     - +0.047, +0.064
     - 3 added
     - 6
   * - bnr_eco_b
     - 7.30
     - +0.332, +0.332
     - +1.170, +1.254
     - +0.241, +0.304
     - +0.106, +0.102
     - 3 added
     - 6
   * - bnr_150_b
     - 6.66
     - +0.071, +0.071
     - +0.551, +0.638
     - +0.147, +0.245
     - +0.070, +0.085
     - 3 added
     - 6

TNS is 0 in every revision before and after, and every hold figure equals
the released revision's. The new paths are not the worst in any revision.

Own checks
----------

Each revision passed its own checks (``make revb-own-checks``):

* the comparison with its released database lists 3 cells added and none
  resized, moved or removed, and six nets with other connections, each of
  which reaches a new cell: the advance net, the advance branch, the two
  boundary nets and the two gated nets;
* the equivalence checker proved each routed netlist equal to the golden
  netlist (3 to 4 s) and to the patched RTL (41 to 58 s);
* the scan flush passed through all eight chains, the four-state reset check
  passed on each routed netlist, and the floorplan check held every target;
* make rebuilt the three released final DEFs with their SHA-256
  (432b4b89..., d9e1558d..., 73bead0e...).

The floorplan check had never read a routed DEF. On the first one it counted
fill as cell area (82.8% against 52.8%) and then stopped on a call that its
routing-layer test had never made. Fill is now left out of the cell area, and
the test reads each wire through a decoder. Given a copy of revision B's DEF
with one signal wire moved to TopMetal1, the check reports that net and
fails. The comparison's new test of connections failed on a copy with one
load moved between two nets, as ``make revb-check-broken`` shows with the
older misses.

Unchecked
---------

Revision B's timing here is the project's own reading; sign-off's runs are
recorded in run 16. The sweep of run 14 checks the function at the ports;
the gate-level runs of sign-off repeat it on the golden and the routed
netlists.
