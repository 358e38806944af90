Run 25: release 1.4
===================

Release 1.4 is commit 94b06d7. It ships revision B of the three speed grades
and the square derivative, as release 1.3 did, and adds revision R,
bnr_retain. From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release
NUM_THREADS=8`` rebuilt the base to its GDS, the 137 MHz revision and the
150 MHz grade on its routed database, checked their final DEFs against the
released SHA-256, made revision B of each, built the square from revision B's
RTL, made revision R's round on revision B's base database, passed the own
checks of all five, and ran the sign-off command with ``--release`` on each of
their configurations. The whole make took 86 minutes on 15 cores, and all five
runs ended in SIGNOFF PASS, each with the lock compared and every recorded
figure within its bound of the rows in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 251 s
   PASS  drc          3 of 3 items passed, 734 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bnr_b: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 202 s
   PASS  drc          3 of 3 items passed, 690 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bnr_eco_b: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 331 s
   PASS  drc          3 of 3 items passed, 1029 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bnr_150_b: 31 passed; not applicable: rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 938 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bnr_square: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 358 s
   PASS  drc          3 of 3 items passed, 988 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bnr_retain: 31 passed; not applicable: rebuilt, levels, faults

Every final DEF of the build equals its earlier build byte for byte: the
released databases (432b4b89, d9e1558d, 73bead0e by ``make released-hashes``),
revision B of each (aea8f314, 41693aec, b9551d3c), the square (8b1a2aaa) and
revision R (e3a5cb4e, as in run 24). Revision R's figures equal run 24's:
setup +0.346 ns, hold +0.060 ns, 109.49 mW, latency slack 302 cycles.

At a release the sign-off command leaves the DRC deck's extra rules out for a
design of this size; they passed on the same layouts in runs 16, 19 and 24.
``make handoff`` in the same build wrote and read back the views of the five
databases.
