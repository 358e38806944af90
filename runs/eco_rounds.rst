ECO rounds
==========

ECO revision at 7.30 ns
-----------------------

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
   * - `1 <10_eco_round1.rst>`__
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
one SRAM input under that margin, the only end under it at either corner and
in either mode (the listing in `run 12 <12_grade150_round1.rst>`_). As the
repair also pads ends that already meet its margin, it added 931 buffers and
delay cells before 777 ends whose hold at the fast corner was 0.047 to
0.150 ns, and resized 92 cells, before the worst end at the fast corner stood
at +0.102 ns. No cell of the base moved. Setup moved by 1 ps.

Hold rose at both corners for the SRAM inputs (slow +0.126 to +0.241 ns, fast
+0.047 to +0.106 ns) and for the flops (slow +0.235 to +0.304 ns, fast +0.064
to +0.102 ns), so the round reduced neither.

150 MHz grade at 6.66 ns
------------------------

The grade's rounds are scripts in eco/grade150/, round 1 on the routed base
of the same make run, not on the ECO revision. Their figures are read as
above at 6.66 ns with the same setup uncertainty of 0.227 ns. Cells are
counted against the base both for the round and in total. No round may leave
the hold at the SRAM inputs or at the flops under the base's figures at
either corner (SRAM inputs +0.126 ns slow and +0.047 ns fast, flops +0.235
and +0.064 ns).

.. list-table::
   :header-rows: 1

   * - round
     - commit
     - setup WNS, TNS (ns)
     - hold slow, SRAM inputs and flops (ns)
     - hold fast, SRAM inputs and flops (ns)
     - added, resized, moved, removed
     - share of the base, round and total
     - largest move
     - equivalence
     - sign-off
   * - base (start)
     - 895a19d
     - -0.309, -1.090
     - +0.126, +0.235
     - +0.047, +0.064
     -
     -
     -
     -
     - fails at 6.66 ns
   * - `1 <12_grade150_round1.rst>`__
     - f85ce5a (437d2f1 gives the same DEF)
     - +0.071, 0
     - +0.147, +0.245
     - +0.070, +0.085
     - 110, 43, 0, 0
     - 0.23%, 0.23%
     - 0 um
     - proved equal to the base's routed netlist and to the RTL
     - PASS at 6.66 ns (run 12): setup +0.117 ns, hold +0.132 ns slow and +0.065 ns fast

Round 1 fixed the cause of the worst paths rather than their ends. The eight
failing ends all lay behind the coarse bank's read data, where capture_hit
reaches the read data mux through a tree of 1x buffers and the mux and lane
gates drive long wires from 1x cells. Sizing 12 tree cells up and giving 113
weak drivers a stronger size (31) or a 4x buffer (82) raised setup from
-0.309 to +0.060 ns before any repair, so the setup repair found nothing
under its margin. Hold repair added 2 cells for the one end under 0.06 ns,
and 26 buffers kept the ends that the stronger drivers had sped up at or
above the base's hold figures. The worst end after the round is the core
reset's recovery at the address registers of level-0 macro 3 (+0.071 ns),
whose path is a chain of about 40 buffers that the round did not touch; the
worst data path is the expand's carry chain (+0.096 ns).

Revision B
----------

Revision B is one functional change, the same script on each released final
database (``eco/revb/layout.tcl``, run 15): two AND gates that gate the
bilateral's and the coring's boundaries with advance, and a 4x buffer that
drives the advance branch. Its figures are read as above, each at its
revision's period with the setup uncertainty of 0.227 ns, and the cells are
counted against the released database that the change starts from. No
revision B may leave the hold at the SRAM inputs or at the flops under its
released revision's figures at either corner.

.. list-table::
   :header-rows: 1

   * - revision
     - start, period
     - setup WNS, TNS (ns)
     - hold slow, SRAM inputs and flops (ns)
     - hold fast, SRAM inputs and flops (ns)
     - added, resized, moved, removed
     - nets rerouted
     - equivalence
     - sign-off
   * - bnr_b
     - base, 7.575 ns
     - +0.606, 0
     - +0.126, +0.235
     - +0.047, +0.064
     - 3, 0, 0, 0
     - 6
     - proved equal to the golden netlist and to the patched RTL
     - PASS at 7.575 ns (run 16): setup +0.613 ns, hold +0.113 ns slow and +0.043 ns fast
   * - bnr_eco_b
     - ECO revision, 7.30 ns
     - +0.332, 0
     - +0.241, +0.304
     - +0.106, +0.102
     - 3, 0, 0, 0
     - 6
     - proved equal to the golden netlist and to the patched RTL
     - PASS at 7.30 ns (run 16): setup +0.339 ns, hold +0.225 ns slow and +0.102 ns fast
   * - bnr_150_b
     - 150 MHz grade, 6.66 ns
     - +0.071, 0
     - +0.147, +0.245
     - +0.070, +0.085
     - 3, 0, 0, 0
     - 6
     - proved equal to the golden netlist and to the patched RTL
     - PASS at 6.66 ns (run 16): setup +0.117 ns, hold +0.132 ns slow and +0.065 ns fast

Every figure equals the released revision's, since the new paths (from
advance through the settings unit's copy logic to the clock gates of the
active settings) have +0.551 ns or more at 6.66 ns and no hold end lies near
them. The three cells are 0.0045% of the base's 66,856 instances, against the
3% (2,005) that the change may touch, and none of the existing cells moved.

Revision R
----------

Revision R is one functional round on revision B's base database
(``eco/retain/round1.tcl``, runs 22 and 23): 1,880 cells of the golden
netlist, among them 233 flops, placed into free sites with every existing cell
locked, 29 new leaf cells, 8 tie cells, 4 buffers on the scan enable and reset
trees, and the drivers that the round's repair and sizing added; 8 cells of
revision B's marker path removed. Its figures are read as revision B's, at
7.575 ns with the setup uncertainty of 0.227 ns, and the cells are counted
against the released base (revision B's three cells included). No second round
was needed.

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS, TNS (ns)
     - hold slow, SRAM inputs and flops (ns)
     - hold fast, SRAM inputs and flops (ns)
     - added, resized, moved, removed
     - nets rerouted
     - equivalence
     - sign-off
   * - bnr_b (start)
     - +0.606, 0
     - +0.126, +0.235
     - +0.047, +0.064
     - 3, 0, 0, 0 (revision B)
     - 6
     - 
     - PASS (run 16)
   * - round 1
     - +0.275, 0
     - +0.140, +0.194
     - +0.064, +0.063
     - 1,972, 0, 0, 8 (1,980, 2.96%)
     - 2,388, then 296 after the repair on the global routes
     - proved equal to the golden netlist and to the patched RTL
     - PASS at 7.575 ns (run 24): setup +0.346 ns, hold +0.132 ns slow and +0.060 ns fast

.. list-table:: Clock sinks that round 1 added, slow corner on extracted wires
   :header-rows: 1

   * - clock tree
     - new sinks
     - on existing leaves
     - leaf fanout
     - clock pin slew (ns)
     - skew against the tree's mean (ns)
   * - ring's shadow gate
     - 16
     - 12
     - at most 8
     - up to 0.089
     - -0.030 to +0.016
   * - schedule clock gate
     - 201
     - 9
     - at most 8
     - up to 0.156
     - -0.026 to +0.128
   * - coring clock gate
     - 16
     - 9
     - at most 8
     - up to 0.117
     - -0.011 to +0.035

The other 203 new flops hang on 29 new leaf cells, each a copy of an existing
leaf's buffer or inverter on that leaf's input net (listing in
``build/retain/base/clock_sinks.txt``). The flops' hold falls from +0.235 to
+0.194 ns at the slow corner and from +0.064 to +0.063 ns at the fast one, and
the SRAM inputs' hold rises at both; unlike the speed grades' rounds, revision
R is a new function, and its only hold target is sign-off's.

Revision R at 7.30 ns
---------------------

The rounds to 137 MHz work on revision R's final database
(``eco/retain_eco/``), read on wires that OpenROAD extracts from the final
DEF as sign-off does (run 26), at 7.30 ns with 0.227 ns of setup uncertainty.
Revision B and revision R's round 1 touched 1,980 of the 2,005 instances
allowed against the released base, so these rounds may touch 25. A round's
instances touched are counted against revision R's final DEF, every cell
added, removed, resized or moved included.

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS, TNS (ns)
     - hold slow, SRAM inputs and flops (ns)
     - hold fast, SRAM inputs and flops (ns)
     - added, resized, moved, removed
     - equivalence
     - sign-off
   * - bnr_retain (start)
     - +0.070, 0
     - +0.132, +0.199
     - +0.060, +0.065
     - 1,980 against the released base
     - 
     - PASS at 7.575 ns (run 24)
   * - round 1
     - +0.070, 0
     - +0.132, +0.199
     - +0.060, +0.065
     - 0, 0, 0, 0 (1,980 in all)
     - netlist proved equal to revision R's routed netlist and to the golden
       netlist
     - PASS at 7.30 ns (run 27): setup +0.071 ns, hold +0.132 ns slow and
       +0.060 ns fast

Round 1 reads every mode and corner and lists the setup ends under its aim of
+0.05 ns at the slow corner and the hold ends under 0 anywhere. It listed
none, so it changed nothing, and the 137 MHz product is revision R's final
layout signed off a second time. Its largest move is 0 um.
