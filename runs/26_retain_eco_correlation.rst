Run 26: the retain stage read by the round and by sign-off
==========================================================

Revision R's worst setup end, the retain stage from ``late_retain`` to
``out_quad[31]``, read +0.346 ns at 7.575 ns in sign-off (run 24) and +0.275 ns
in the round and in the hand-off read-back. At 7.30 ns, with the same
0.227 ns of setup uncertainty, ``signoff run signoff/bnr_retain_eco.toml
--only timing`` on revision R's final DEF passed with +0.071 ns of setup and
+0.060 ns of hold at the fast corner, while the round's own reading was
-0.0001 ns. We traced the 71 ps before any repair.

``make retain-eco-correlation`` times that path at 7.30 ns at the slow corner
four ways (``eco/retain_eco/correlate.tcl``): with the router's timer and with
OpenROAD's, which sign-off runs, each on the router's extraction (the round's
SPEF) and on sign-off's. Sign-off's extraction is OpenROAD's
``extract_parasitics`` on the final DEF with the kit's LEFs, the technology
LEF's cut resistances, the rules' first model and the same rules file; both
extractions are nominal, and the slow corner reads them with 12% more
capacitance.

.. list-table:: Retain stage at 7.30 ns, slow corner, slack in ns
   :header-rows: 1

   * - timer
     - router's extraction
     - sign-off's extraction
   * - router (round, read-back)
     - -0.0001
     - +0.0697
   * - OpenROAD (sign-off)
     - +0.0015
     - +0.0713

The timers differ by 1.6 ps and the extractions by 70 ps. The order in which
wires and constraints are read made no difference on this path.

Arc by arc
----------

Both readings pass the same 36 points on the launch path and 33 on the capture
clock. ``eco/retain_eco/compare_paths.py`` lines them up: the data path is
68.6 ps slower on the router's wires, all of it in the cell arcs (each of the
18 cells 2 to 7 ps slower), while the wire arcs, which carry the nets'
resistance, agree within 2.1 ps. Each cell drives 0.2 to 0.6 fF more in the
router's extraction, 2 to 4% of its load, and its slower output slew carries
on into the next cell. The launch clock adds 12.2 ps and the capture clock
6.1 ps, of which the common part is credited back, and the setup time at the
output register differs by 0.7 ps. Derates (5% late, 5% early) and the clock
uncertainty are the same in both.

.. code-block:: text

   point                                     cap fF         slew ns         delay ns        diff
   u_retain.clock_leaf_7/X                69.10   65.80  0.1307  0.1251  0.2643  0.2590 +0.0053
   u_coring.retain_08560_/Y               16.40   15.80  0.2142  0.2077  0.2778  0.2705 +0.0073
   u_coring.retain_08561_/Y               27.60   27.40  0.3783  0.3748  0.4073  0.4016 +0.0057
   u_coring.retain_08677_/Y               43.90   43.50  0.5913  0.5862  0.5715  0.5652 +0.0063
   u_coring.retain_08679_/Y               19.50   19.10  0.3200  0.3144  0.4158  0.4090 +0.0068
   u_coring.retain_08808_/Y              100.70  101.30  1.3054  1.3071  1.1138  1.1169 -0.0031
   launch total +0.0787 ns
   capture total +0.0061 ns
   slack -0.0001 0.0713, difference -0.0714 ns

Over the whole layout the two extractions agree on resistance (the nets on the
path within 1%) and differ on capacitance by net size. The router keeps 1.29
million couplings where OpenROAD keeps 715,000 and grounds those under
0.1 fF, and its totals run higher on short nets and lower on long ones:

.. list-table:: Total capacitance of the 69,641 nets, router's over sign-off's
   :header-rows: 1

   * - net size (sign-off)
     - nets
     - median ratio
     - mean difference
   * - under 5 fF
     - 39,991
     - 1.108
     - +0.19 fF
   * - 5 to 10 fF
     - 13,120
     - 1.055
     - +0.43 fF
   * - 10 to 20 fF
     - 9,638
     - 1.034
     - +0.49 fF
   * - 20 to 50 fF
     - 3,468
     - 1.009
     - +0.22 fF
   * - 50 to 100 fF
     - 1,405
     - 1.000
     - -0.27 fF
   * - over 100 fF
     - 2,019
     - 0.990
     - -1.84 fF

The retain stage is a chain of short nets inside the fence that run 3 to 10%
heavier, so it reads slower by the router. Sign-off's extraction is the
reference, and the router's could not be brought to it: with sign-off's
coupling reach, context depth and coupling threshold (10 tracks, 5 layers,
0.1 fF) and the rules' first model chosen, it wrote the same SPEF byte for
byte. Which of the two is nearer the silicon was not judged.

Fix
---

The 137 MHz rounds and the hand-off views now take the extraction that
sign-off runs, made from the final DEF by ``flow/extract_def.tcl``. Its SPEF
equals sign-off's typical SPEF apart from the date line, and the router times
on it. The earlier rounds keep the router's extraction, since their repairs
followed from it and their final DEFs must stay as released. The read-back
now fails on a negative slack and on a loaded net without wires, and both
failures were seen on bad inputs (``make handoff-readback-broken``: views
timed with a 7.0 ns clock read -0.230 ns; a SPEF without one retain-stage net).
The extraction writes no net for the unread input ``in_sol``, which has no
wires, and the read-back accepts an unannotated driver only where it has no
load.

.. list-table:: Revision R's worst setup at the slow corner, ns
   :header-rows: 1

   * - reading
     - before, 7.575
     - before, 7.30
     - after, 7.575
     - after, 7.30
   * - round
     - +0.275
     - -0.000
     - n/a
     - +0.070
   * - hand-off read-back
     - +0.275
     - not run
     - +0.345
     - +0.070
   * - sign-off
     - +0.346
     - +0.071
     - +0.346
     - +0.071

The 150 MHz grade
-----------------

The grade's worst end, the core reset's recovery at the level-0 macro 3
address registers, read 46 ps faster in sign-off than in its rounds. ``make
grade150-correlation`` gives the same picture on the grade's final database
at 6.66 ns: +0.0714 ns with the router on its own extraction, +0.1156 ns with
the router on sign-off's, and +0.1166 ns with OpenROAD on sign-off's, against
+0.117 ns at sign-off. The reset's path is a chain of 37 buffers, and their
cell arcs account for 43.1 ps of the 45.2 ps. The same cause explains the
grade's gap.

Not checked
-----------

The trace covers setup at the slow corner. Hold agreed at both corners
(+0.132 ns slow and +0.060 ns fast in the round, the read-back and sign-off)
and was not traced arc by arc. Port paths read differently by up to 155 ps
(shift mode's worst setup, ``ring_rst_n`` to ``ring_busy``, +5.620 ns in the
read-back against +5.775 ns in sign-off), and that gap was not traced; it is
far from any bar.
