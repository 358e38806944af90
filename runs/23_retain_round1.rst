Run 23: revision R's round 1 on revision B's base database
==========================================================

``eco/retain/round1.tcl`` applies the golden netlist's change (run 22) to
revision B's final base database (``bnr_b``) with every existing cell locked.
It reads the database with sign-off's extraction, creates the new cells (flops
as their scan twins), rewires the output registers and the last shadow flop,
removes the six gates of revision B's marker path and the two buffers that fed
only them, and places the new cells: first each at the mean of its neighbours,
then the placer's incremental spreading with the existing cells fixed, then
the legaliser. The retain stage, from its flops and the last marker flops to
the output registers, is fenced into an 800 x 718 um box at the east edge
around the output registers, and the retain fields' active and shadow flops
stand beside the released fields' last flops. Clocks, ties, scan enable,
reset and scan chains are joined as below, new drivers of long wires are sized
up, and the new and changed nets are routed after up to three repair passes on
the global routes. The round takes about 70 s at eight threads.

Judged at placement and global route
------------------------------------

The first trials were judged at placement with the start's extracted wires
for every unchanged net and the placement's estimate for the new and changed
ones (``eco/retain/keep_parasitics.py`` drops those nets from the start's
SPEF); an estimate for every net moved the hold of unchanged paths by up to
0.5 ns and hid what the round had done.

.. list-table:: Trials of round 1, worst setup slack at the slow corner
   :header-rows: 1
   :widths: 34 14 52

   * - trial
     - WNS (ns)
     - cause and what followed
   * - mean places and the legaliser alone
     - -9.13 (placed)
     - piles of new cells spread up to 400 um; 1x gates drove 70 to 120 fF;
       the placer's incremental spreading with existing cells fixed came next
   * - placer's spreading, density 0.9
     - -1.52 (placed)
     - the shadow and active retain flops were drawn west with the retain
       line; the retain stage's last gates lay 400 um from the output
       registers
   * - first clock joins
     - -1.66 (placed)
     - a late_sum flop joined a leaf of a macro's branch and its clock came
       0.88 ns early; only leaves that clock flops alone and lie within
       0.1 ns of their tree's median arrival are taken since, and hold
       returned to revision B's figures
   * - carry-save form (run 22)
     - +0.39 after 288 buffers
     - balanced, but about 1,990 instances touched before hold and antenna
       repair; dropped
   * - retain stage fenced at the east edge, 240 and 480 um wide
     - none
     - 4,699 and 762 um2 of cells found no free site in the box; 800 um
   * - a latency budget in synthesis, 2.5 then 3.0 ns (run 22)
     - +0.255 (placed)
     - the retain stage met; the long wires moved into the threshold stage,
       where an inv_1 drove 172 fF into the fence
   * - slow drivers sized
     - +0.298 (routed)
     - new cells with an output slew over 0.4 ns take the next size; an
       XNOR, with no larger size, drove 119 fF, so such cells get a 4x buffer
       over 1 ns of slew (at 0.4 ns, 140 buffers took the count over 3%)
   * - repair's own legalising
     - check failed
     - the setup repair moved a clock-tree inverter by one site; every repair
       now runs with the existing cells locked
   * - scan link to a marker flop
     - sign-off electrical failed
     - a hold buffer of a chain link drove 316 fF (limit 300) to a new marker
       flop 1.5 mm west; the marker flops are fenced with the retain stage,
       and each chain's group is linked nearest flop first
   * - new sink 170 um from a leaf's sinks
     - sign-off clocks failed
     - a neighbour's clock slew reached 170.6 ps at the typical corner (limit
       150); a flop joins an existing leaf only within 40 um of one of its
       sinks

Clocks, ties and scan
---------------------

Each new flop joins the nearest leaf of its own clock that has at most seven
sinks, within 120 um of the leaf's buffer and 40 um of one of its sinks; the
active retain flops join the coring clock gate's tree, the shadow flops the
ring's shadow gate's tree and the others the schedule clock's tree. The rest
are grouped, eight at most within 250 um, and each group hangs on a new leaf
cell, a copy of the nearest leaf's buffer or inverter on that leaf's input
net where it has room, so that the group sees as many stages as its
neighbours. No existing tree cell changes.

.. code-block:: text

   clock u_ring.shadow_gate.gate_cell: 16 new sinks, mean of tree 1.578, skew -0.030 to +0.016, clock pin slew up to 0.089, leaf fanout up to 8
   clock u_schedule_clock.schedule_gate.gate_cell: 201 new sinks, mean of tree 2.227, skew -0.026 to +0.128, clock pin slew up to 0.156, leaf fanout up to 8
   clock u_settings.coring_gate.gate_cell: 16 new sinks, mean of tree 2.155, skew -0.011 to +0.035, clock pin slew up to 0.117, leaf fanout up to 8

Thirty flops joined existing leaves (12 shadow, 9 schedule-clock, 9 active
retain) and 29 new leaf cells clock the other 203. The 212 tie-high pins of
the new flops without a reset take 152 free places on the base's tie cells
within 60 um, and 8 new tie cells. Scan enable and the core reset reach the new
flops from the nearest net of their trees with room (one and three new
buffers). The core flops go to the seven core-clock chains in bands, 30 to 32
each, so that the chains end at 1,750 or 1,751 flops, and the 16 shadow flops
to the ring-clock chain (1,655); each group is linked through one link whose
two flops lie east of the macro rows.

.. list-table:: Round 1 against revision B's base database (flow's figures,
   sign-off's extraction, slow corner for setup)
   :header-rows: 1

   * - figure
     - bnr_b
     - placed
     - global route
     - routed
   * - setup WNS (ns)
     - +0.606
     - +0.316
     - -0.174, +0.259 after one pass
     - +0.275
   * - setup TNS (ns)
     - 0
     - 0
     - 0
     - 0
   * - hold, slow (ns)
     - +0.126
     - +0.132
     - +0.132
     - +0.140
   * - hold, fast (ns)
     - +0.047
     - +0.047
     - +0.047
     - +0.063
   * - cells
     - 66,859
     - 
     - 
     - 68,820
   * - instances touched
     - 3 (revision B)
     - 
     - 
     - 1,980 against the released base (2.96%), 1,977 against bnr_b

The comparison with the released base (``make retain-check``) counts 1,972
cells added, 8 removed and none resized or moved, 2,486 nets whose
connections changed, each reaching an added or removed cell, 75 pins that
joined the base's clock nets (new flops and new leaf cells only) and 29 new
leaf cells on 29 new clock nets; it fails on a broken copy with a base flop
moved onto a new leaf net and a leaf cell outside the list
(``make retain-check-broken``). The detailed route left 0 violations and the
antenna check 0. The routed netlist is equal to the golden netlist (exit 0,
3 s) and to the patched RTL (exit 0, 35 s), the scan flush passes all eight
chains (6,279 shifts, 0 mismatches), the four-state reset check passes on the
patched RTL and on the routed netlist, and the floorplan check holds every
target of the routed DEF. The round's DEF is the same in two builds.

.. image:: 23_retain_routed.png
   :width: 600

Unchecked here: the round tunes its placement by a density of 0.95 and a fence
of 800 um, chosen from the trials above, and a small change moves the routed
slack by up to 0.4 ns either way; the round was judged at one placer seed.
