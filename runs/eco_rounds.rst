ECO rounds at 7.30 ns
=====================

Each round is a script in eco/ that works on the routed database before it,
round 1 on the routed base of the same make run. The round's own figures are
read on wires extracted as sign-off extracts them, at 7.30 ns with the setup
uncertainty of 0.227 ns, setup at the slow corner and hold at both, with the
SRAM inputs apart from the flops. The sign-off column is the whole run of the
revision. Cells are counted against the base's 66,856 instances besides fill
(66,840 standard cells and 16 macros), of which a round may touch 3% (2,005).

.. list-table::
   :header-rows: 1

   * - round
     - commit
     - setup WNS, TNS (ns)
     - hold slow, SRAM inputs and flops (ns)
     - hold fast, SRAM inputs and flops (ns)
     - added, resized, moved, removed
     - share of the base
     - largest move
     - equivalence
     - sign-off
   * - base (start)
     - 895a19d
     - +0.331, 0
     - +0.126, +0.235
     - +0.047, +0.064
     -
     -
     -
     -
     - PASS at 7.575 ns (runs 8 and 9)
   * - `1 <10_eco_round1.rst>`_
     - aed7d18
     - +0.332, 0
     - +0.241, +0.304
     - +0.106, +0.102
     - 931, 92, 0, 0
     - 1.53%
     - 0 um
     - proved equal to the base's routed netlist and to the RTL
     - PASS at 7.30 ns (run 10): setup +0.339 ns, hold +0.225 ns slow and +0.102 ns fast

The base already met 7.30 ns, so round 1's setup repair found nothing under
its margin of 0.05 ns and changed nothing. The round spent its change on the
base's thinnest margin, hold at the fast corner. Hold repair to 0.06 ns found
one SRAM input under that margin, and as it also pads the ends that already
meet the margin, it added 931 buffers and delay cells and resized 92 cells
before the worst end at the fast corner stood at +0.102 ns. No cell of the
base moved. Setup moved by 1 ps.

Hold rose at both corners for the SRAM inputs (slow +0.126 to +0.241 ns, fast
+0.047 to +0.106 ns) and for the flops (slow +0.235 to +0.304 ns, fast +0.064
to +0.102 ns), so the round reduced neither.
