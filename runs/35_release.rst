Run 35: release 1.7
===================

Release 1.7 is commit b95b906. It ships the seven products of release 1.6
and adds bnr_mbist, revision T with its memory self-test. From a clean
checkout of it, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the base to
its GDS, the 137 MHz revision and the 150 MHz grade on its routed database,
checked their final DEFs against the released SHA-256, made revision B of
each, the square, revision R's round and its 137 MHz round, bnr_lp and
bnr_mbist, passed the own checks of all eight, and ran the sign-off command
with ``--release`` on each of their configurations. The whole make took
143 minutes on 15 cores, and all eight runs ended in SIGNOFF PASS, each
with the lock compared and every recorded figure within its bound of the
rows in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS bnr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bnr_eco_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bnr_150_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bnr_square: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bnr_retain: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bnr_retain_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bnr_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  power        4 of 4 items passed, 512 s
   PASS  drc          3 of 3 items passed, 879 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS bnr_mbist: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every final DEF of the build equals its earlier build byte for byte (SHA-256
prefixes): the released databases 432b4b89, d9e1558d and 73bead0e, revision B
of each aea8f314, 41693aec and b9551d3c, the square 8b1a2aaa, revision R
e3a5cb4e, which is also bnr_retain_eco's layout, bnr_lp 56b2961e, and
bnr_mbist bfd57825, the DEF of runs 33 and 34. bnr_mbist's own checks in the
same build passed as in run 34, the unload check among them.

At a release the sign-off command leaves the DRC deck's extra rules out for a
design of this size; they passed on bnr_mbist's layout in run 34 and on the
others in runs 16, 19, 24, 27 and 31. ``make handoff`` in the same build
then wrote and read back the views of the eight databases, showed the
read-back failing on its two bad inputs and bnr_lp's insertion and stream
checks failing on theirs, and held each L and its stream arcs to their
bounds. The insertion check now compares L over the core_clk registers
(the integration notes' definition), so bnr_lp reads +0.034 ns against
bnr_retain_eco's 2.210 ns:

.. list-table:: Hand-off read-back at commit b95b906, func mode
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
   * - bnr_mbist
     - +0.208
     - +0.133, +0.035
     - 7.092

.. code-block:: text

   insertion delay L at slow: 2.244 ns mean of 12324 core_clk registers, 2.225 ns mean of 105 stream port registers (2.155 to 2.261)
   insertion delay L over the core_clk registers +0.034 ns from the reference 2.210 ns, tolerance 0.050 ns
   insertion delay L at slow: 2.451 ns mean of 12512 core_clk registers, 2.433 ns mean of 105 stream port registers (2.345 to 2.568)
   stream input setup arc at most 0.325 ns against the bound T - u - 2.9 - L = 1.722 ns with L = 2.451 ns, u_block/in_valid
   stream output clock-to-output arc at most 1.701 ns against the bound L + T - u - 3.3 = 6.224 ns with L = 2.451 ns, out_eos

Nothing failed. The views were first made by ``make handoff`` while the
sign-off runs were still going, in the same build from the same databases;
the release's own ``make handoff`` after them found the views up to date and
ran the checks again. CI passed on a clean clone of b912085, which differs
from the release commit in documents alone, in 10 minutes 25 seconds.
