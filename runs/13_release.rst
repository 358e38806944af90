Run 13: release 1.1
===================

Release 1.1 is commit b909c64. From a clean checkout of it, make signoff with
SIGNOFF_FLAGS=--release rebuilt the base to its GDS, the ECO revision and the
150 MHz grade on its routed database, ran the own checks of all three, and
then the sign-off command with --release on each. The whole make took 2,833 s
on 15 cores. All three runs ended in SIGNOFF PASS, each with the lock
compared and every recorded figure within its bound of runs/signoff.csv:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 833 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bnr: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 340 s
   PASS  drc          3 of 3 items passed, 828 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bnr_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 299 s
   PASS  drc          3 of 3 items passed, 761 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bnr_150: 31 passed; not applicable: rebuilt, levels, faults

The base and the ECO revision kept their DEFs: SHA-256 432b4b89... and
d9e1558d..., as in runs 9 to 11. The grade's DEF was 73bead0e..., as in run
12. At a release the sign-off command leaves the kit's extra DRC rules out for
a design of this size; they ran and found nothing in runs 9, 10 and 12 on the
same layouts. The own checks passed on the release build:

.. code-block:: text

   equivalence final: exit 0 after 20 s
   eco check: base 66856 cells; added 931, removed 0, resized 92, moved 0; touched 1023 (1.53%), largest move 0.00 um
   equivalence eco_base: exit 0 after 1 s
   equivalence eco_rtl: exit 0 after 19 s
   eco check: base 66856 cells; added 110, removed 0, resized 43, moved 0; touched 153 (0.23%), largest move 0.00 um
   equivalence grade150_base: exit 0 after 1 s
   equivalence grade150_rtl: exit 0 after 20 s
   scan flush: 6186 shifts of 8 chains, 0 mismatches          (base, ECO revision and grade)
   reset check: 14289 core cycles, 2706 ring cycles, 6144 output quads looked at, 0 errors
                                                              (RTL and the three routed netlists)

Mutants
-------

Each revision's mutant check drew 30 mutants in all and 20 control mutants.
The draws of the three revisions were the same, and so were the outcomes:
all 30 of the general draw were caught, and 18 of the 20 control mutants,
while 97 and 102 survived. Mutant 108 was proved equivalent and 99 set aside
by the command's rule (it changes only an idle SRAM pin), and both were
drawn again.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome in run 13, every revision
     - why no input sequence reaches it
   * - 97, bnr_detail1: feed_start inverted as the load condition of
       feed_first
     - survived
     - the registers then copy the window descriptor in every cycle but the
       start, and the descriptor is held for the whole window
   * - 102, bnr_expand1: frame_tick stuck at 1 in the load of request_valid
     - survived
     - request_active and the pair select change only at frame starts, so
       loading in every cycle gives the same value
   * - 108, bnr_detail1: feed_active stuck at 1 in sample_first
     - proved equivalent
     - the bilateral gates its boundary pulse with the sample's valid bit, so
       the pulse never leaves the unit while no sample flows

Mutant 108 stood as a third survivor of the ECO revision in a clean make
signoff of release 1.0 (review item G4), so that run's check left it
unproved; in run 13 the check proved it equivalent in all three revisions.

make handoff on the same build wrote and read back the views of all three
revisions in 85 s:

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
   * - 150 MHz grade
     - +0.071
     - +0.147, +0.070
     - +0.117
     - +0.132, +0.065

Not run at this release: the kit's extra DRC rules (see above).
