Run 32: release 1.6
===================

Release 1.6 is commit 9027f83. It ships the six products of release 1.5 and
adds bnr_lp, the low-power derivative of revision R at 137 MHz. From a clean
checkout of it, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the base to
its GDS, the 137 MHz revision and the 150 MHz grade on its routed database,
checked their final DEFs against the released SHA-256, made revision B of
each, the square, revision R's round and its 137 MHz round, built bnr_lp
from revision R's RTL with its power patch, passed the own checks of all
seven, and ran the sign-off command with ``--release`` on each of their
configurations. The whole make took 126 minutes on 15 cores, and all seven
runs ended in SIGNOFF PASS, each with the lock compared and every recorded
figure within its bound of the rows in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS bnr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bnr_eco_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bnr_150_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bnr_square: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bnr_retain: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bnr_retain_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS  power        4 of 4 items passed, 433 s
   PASS  drc          3 of 3 items passed, 762 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bnr_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every final DEF of the build equals its earlier build byte for byte (SHA-256
prefixes): the released databases 432b4b89, d9e1558d and 73bead0e, revision B
of each aea8f314, 41693aec and b9551d3c, the square 8b1a2aaa, revision R
e3a5cb4e, which is also bnr_retain_eco's layout, and bnr_lp 56b2961e, the
DEF of run 31. bnr_lp's own checks in the same build read its idle window at
7.74 mW and its whole run at 78.17 mW, as in run 31.

At a release the sign-off command leaves the DRC deck's extra rules out for a
design of this size; they passed on bnr_lp's layout in run 31 and on the
others in runs 16, 19, 24 and 27. ``make -j3 handoff NUM_THREADS=4`` in the
same build then wrote and read back the views of the seven databases, each
from sign-off's extraction, showed the read-back failing on its two bad
inputs, and held bnr_lp's insertion delay and stream arcs to bnr_retain_eco's
slot, both checks seen to fail on their bad inputs (a reference 0.3 ns off,
and an L of 4.2 ns):

.. list-table:: Hand-off read-back at commit 9027f83, func mode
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
   * - bnr_lp
     - +0.210
     - +0.122, +0.036
     - 7.090

.. code-block:: text

   insertion delay L at slow: 2.244 ns mean of 12324 core_clk registers, 2.225 ns mean of 105 stream port registers (2.155 to 2.261)
   insertion delay L at the stream port registers +0.015 ns from the reference 2.210 ns, tolerance 0.050 ns
   stream input setup arc at most 0.203 ns against the bound T - u - 2.9 - L = 1.963 ns with L = 2.210 ns, u_block/in_valid
   stream output clock-to-output arc at most 2.102 ns against the bound L + T - u - 3.3 = 5.983 ns with L = 2.210 ns, out_eol

Nothing failed. The views of bnr_retain_eco read the same L on its own
layout as 2.210 ns over all registers and 2.246 ns at its stream port
registers, so bnr_lp's stream port registers sit 21 ps earlier than
bnr_retain_eco's and 15 ps later than the notes' L. CI passed on a clean
clone of e317e89 in 9 minutes 44 seconds.
