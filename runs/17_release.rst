Run 17: release 1.2
===================

Release 1.2 is commit 0a25474, and it ships revision B of each speed grade.
From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt
the base to its GDS, the 137 MHz revision and the 150 MHz grade on its routed
database, checked their final DEFs against the released SHA-256, made
revision B of each, ran their own checks, and then the sign-off command with
``--release`` on ``signoff/bnr_b.toml``, ``signoff/bnr_eco_b.toml`` and
``signoff/bnr_150_b.toml``. The whole make took 54 minutes on 15 cores. All
three runs ended in SIGNOFF PASS, each with the lock compared and every
recorded figure within its bound of the rows that run 16 wrote:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 320 s
   PASS  drc          3 of 3 items passed, 901 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bnr_b: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 295 s
   PASS  drc          3 of 3 items passed, 898 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bnr_eco_b: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 303 s
   PASS  drc          3 of 3 items passed, 908 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bnr_150_b: 31 passed; not applicable: rebuilt, levels, faults

The released databases came out with their DEFs of releases 1.0 and 1.1
(432b4b89..., d9e1558d..., 73bead0e...), and the three revision B DEFs
equal those of run 16 and of a third build, byte for byte: aea8f314... for
bnr_b, 41693aec... for bnr_eco_b and b9551d3c... for bnr_150_b. At a release
the sign-off command leaves the kit's extra DRC rules out for a design of
this size; they ran and found nothing in run 16 on the same layouts. The own
checks passed on the release build:

.. code-block:: text

   build/final/bnr.def: OK
   build/eco/final/bnr.def: OK
   build/grade150/final/bnr.def: OK
   equivalence revb_golden: exit 0 after 52 s
   eco check: base 66856 cells; added 3, removed 0, resized 0, moved 0; touched 3 (0.00%), largest move 0.00 um
   eco check: 6 nets changed their connections
   equivalence revb_base_golden: exit 0 after 4 s
   equivalence revb_base_rtl: exit 0 after 53 s
   scan flush: 6186 shifts of 8 chains, 0 mismatches          (each revision B)
   reset check: 14289 core cycles, 2706 ring cycles, 6144 output quads looked at, 0 errors
   floorplan check: all targets held in build/revb/base/bnr.def
   equivalence revb_eco_golden: exit 0 after 4 s
   equivalence revb_eco_rtl: exit 0 after 43 s
   equivalence revb_grade150_golden: exit 0 after 4 s
   equivalence revb_grade150_rtl: exit 0 after 47 s

The comparisons of the 137 MHz and 150 MHz revisions B with their released
databases gave the same lines as the base's (3 cells added, 6 nets). Each
revision's mutant check drew the same mutants as in run 16, with 97 and 102
surviving. ``make handoff`` wrote and read back the views of the three
revision B databases on a build with the same DEFs.

Unchecked
---------

The release run does not repeat the kit's extra DRC rules (see above), nor
the sweep's run on the released RTL, which CI runs at every landing.
