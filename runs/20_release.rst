Run 20: release 1.3
===================

Release 1.3 is commit 8437b27. It ships revision B of the three speed grades,
as release 1.2 did, and adds the square derivative bnr_square. From a clean
checkout of it, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the base to
its GDS, the 137 MHz revision and the 150 MHz grade on its routed database,
checked their final DEFs against the released SHA-256, made revision B of
each, built the square from revision B's RTL to its GDS, passed the own
checks of all four, and ran the sign-off command with ``--release`` on
``signoff/bnr_b.toml``, ``signoff/bnr_eco_b.toml``, ``signoff/bnr_150_b.toml``
and ``signoff/bnr_square.toml``. The whole make took 56 minutes on 15 cores,
and all four runs ended in SIGNOFF PASS, each with the lock compared and
every recorded figure within its bound of the rows in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 215 s
   PASS  drc          3 of 3 items passed, 698 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bnr_b: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 246 s
   PASS  drc          3 of 3 items passed, 682 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bnr_eco_b: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 198 s
   PASS  drc          3 of 3 items passed, 657 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bnr_150_b: 31 passed; not applicable: rebuilt, levels, faults

   PASS  slack        42 of 42 items passed, 135 s
   PASS  lvs          10 of 10 items passed, 587 s
   PASS  drc          3 of 3 items passed, 742 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bnr_square: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout scripts that the square shares with the base changed in this
release (a derivative's settings read over the base's, routing shares in
boxes, a step before the clock tree stage's repair, and the floorplan stages
and checks split into common files), so the released DEFs were the test
that they still give the released layouts. All came out as released, and
every layout of the release build equals an earlier build byte for byte:

.. list-table:: Final DEFs of the release build
   :header-rows: 1

   * - layout
     - SHA-256
     - equal to
   * - base, ECO revision, 150 MHz grade
     - 432b4b89..., d9e1558d..., 73bead0e...
     - releases 1.0 and 1.1
   * - bnr_b, bnr_eco_b, bnr_150_b
     - aea8f314..., 41693aec..., b9551d3c...
     - release 1.2 (run 17)
   * - bnr_square
     - 8b1a2aaa...
     - run 19 and a build in the working tree

The own checks passed on the release build. The equivalence checker proved
the golden netlist and each revision B equal to the patched RTL (30 to 31 s)
and each revision B equal to the golden netlist (2 s), and the square's
synthesized, placed and routed netlists equal to the patched RTL (8, 8 and
18 s). The square's floorplan check held its final DEF and failed on the
broken copy, the scan flush passed through its eight chains (6,186 shifts,
0 mismatches), and the reset check passed on the patched RTL and on its
routed netlist. ``make handoff`` on the same build wrote and read back the
views of the four databases:

.. code-block:: text

   bnr_b:      func slow setup_wns 0.606 hold_wns 0.126, func fast hold_wns 0.047
   bnr_eco_b:  func slow setup_wns 0.332 hold_wns 0.241, func fast hold_wns 0.104
   bnr_150_b:  func slow setup_wns 0.071 hold_wns 0.147, func fast hold_wns 0.070
   bnr_square: func slow setup_wns 1.129 hold_wns 0.146, func fast hold_wns 0.072

Unchecked
---------

At a release the sign-off command leaves the kit's extra DRC rules out for a
design of this size; they ran and found nothing in run 16 on the revision B
layouts and in run 19 on the square's, which are the same. The boundary
sweep's run on the released RTL is left to CI, which runs it at every
landing.
