Run 28: release 1.5
===================

Release 1.5 is commit aaa49a4. It ships the five products of release 1.4
and adds bnr_retain_eco, revision R at 137 MHz. From a clean checkout of it,
``make signoff SIGNOFF_FLAGS=--release NUM_THREADS=8`` rebuilt the base to its
GDS, the 137 MHz revision and the 150 MHz grade on its routed database,
checked their final DEFs against the released SHA-256, made revision B of
each, built the square from revision B's RTL, made revision R's round on
revision B's base database and its 137 MHz round on revision R's, passed the
own checks of all six, and ran the sign-off command with ``--release`` on
each of their configurations. The whole make took 98 minutes on 15 cores,
and all six runs ended in SIGNOFF PASS, each with the lock compared and every
recorded figure within its bound of the rows in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 235 s
   PASS  drc          3 of 3 items passed, 747 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bnr_b: 31 passed; not applicable: rebuilt, levels, faults

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bnr_eco_b: 31 passed; not applicable: rebuilt, levels, faults

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bnr_150_b: 31 passed; not applicable: rebuilt, levels, faults

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bnr_square: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bnr_retain: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 311 s
   PASS  drc          3 of 3 items passed, 894 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bnr_retain_eco: 31 passed; not applicable: rebuilt, levels, faults

Every final DEF of the build equals its earlier build byte for byte: the
released databases (432b4b89, d9e1558d, 73bead0e, checked by ``sha256sum``
against the released hashes), revision B of each (aea8f314, 41693aec,
b9551d3c), the square (8b1a2aaa) and revision R (e3a5cb4e), which is also
bnr_retain_eco's layout. The earlier rounds kept their extraction, so the
move of the 137 MHz retention round and the hand-off views to sign-off's
extraction (run 26) left every one of them unchanged. Round 1 at 7.30 ns read
as in run 27 and changed nothing, and the comparison with revision R's final
DEF found no cell touched.

At a release the sign-off command leaves the DRC deck's extra rules out for a
design of this size; they passed on the same layouts in runs 16, 19, 24 and
27. ``make -j3 handoff NUM_THREADS=4`` in the same build then wrote and read
back the views of the six databases, each from sign-off's extraction, and
showed the read-back failing on its two bad inputs:

.. list-table:: Hand-off read-back at commit aaa49a4, func mode
   :header-rows: 1

   * - product
     - setup, slow (ns)
     - hold, slow and fast (ns)
     - minimum period, slow view (ns)
   * - bnr_b
     - +0.612
     - +0.114, +0.043
     - 6.963
   * - bnr_eco_b
     - +0.338
     - +0.226, +0.102
     - 6.962
   * - bnr_150_b
     - +0.116
     - +0.132, +0.065
     - 6.545
   * - bnr_square
     - +1.191
     - +0.135, +0.066
     - 6.109
   * - bnr_retain
     - +0.345
     - +0.132, +0.060
     - 7.230
   * - bnr_retain_eco
     - +0.070
     - +0.132, +0.060
     - 7.230

Each read-back now agrees with its sign-off within 2 ps of setup; in release
1.4 the views came from the router's extraction and read up to 71 ps lower.
The views of bnr_retain_eco have bnr_retain's GDS, LEF and netlists byte for
byte and its SPEF apart from the date line.
