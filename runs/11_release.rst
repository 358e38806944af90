Run 11: release 1.0
===================

Release 1.0 is commit 3f0a96c. From a clean checkout of it, make signoff with
SIGNOFF_FLAGS=--release rebuilt the base to its GDS and the ECO revision on
its routed database, ran the own checks of both, and then the sign-off
command with --release on each. At a release nothing may stand open, the
mutants count the design's own bench alone, and every figure is compared with
runs/signoff.csv. Both runs ended in SIGNOFF PASS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 724 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bnr: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 320 s
   PASS  drc          3 of 3 items passed, 842 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bnr_eco: 31 passed; not applicable: rebuilt, levels, faults

The builds were those of runs 9 and 10: the base's final DEF had the SHA-256
432b4b89... again, and the ECO revision's d9e1558d... as in run 10. At a
release the sign-off command leaves the kit's extra DRC rules out for a design
of this size; they ran and found nothing in runs 9 and 10 on the same
layouts. The own checks passed on the release build:

.. code-block:: text

   floorplan check: all targets held in build/bnr/6_detailed_place.def
   equivalence final: exit 0 after 20 s
   eco check: base 66856 cells; added 931, removed 0, resized 92, moved 0; touched 1023 (1.53%), largest move 0.00 um
   equivalence eco_base: exit 0 after 2 s
   equivalence eco_rtl: exit 0 after 19 s
   scan flush: 6186 shifts of 8 chains, 0 mismatches          (base and ECO)
   reset check: 14289 core cycles, 2706 ring cycles, 6144 output quads looked at, 0 errors
                                                              (RTL, base and ECO netlists)

make handoff then built the views of both revisions from the same build and
read each back:

.. list-table::
   :header-rows: 1

   * - revision
     - read-back setup, slow (ns)
     - read-back hold, slow and fast (ns)
     - sign-off setup, slow (ns)
     - sign-off hold, slow and fast (ns)
   * - base
     - +0.606
     - +0.126, +0.047
     - +0.613
     - +0.113, +0.043
   * - ECO revision
     - +0.332
     - +0.241, +0.104
     - +0.339
     - +0.225, +0.102

Every difference is under 20 ps, so none needs a reason, and they were not
traced further.

.. list-table::
   :header-rows: 1

   * - figure
     - base (bnr)
     - ECO revision (bnr_eco)
   * - core period
     - 7.575 ns
     - 7.30 ns
   * - setup slack, slow
     - +0.613 ns
     - +0.339 ns
   * - hold slack, worst corner
     - +0.043 ns
     - +0.102 ns
   * - frame rate
     - 105.61 fps
     - 109.59 fps
   * - power
     - 106.96 mW
     - 110.75 mW
   * - verdict with --release
     - SIGNOFF PASS
     - SIGNOFF PASS
