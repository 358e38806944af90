Run 37: release 1.8
===================

Release 1.8 is commit 66ebdc1. It ships the eight products of release 1.7,
each with the busy hold of run 36. From a clean checkout of it, ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt the released databases and checked
their hashes, rebuilt every start of the busy hold and checked it against
release 1.7's final DEF, made the busy hold on the seven layouts, passed
their own checks, measured bnr_lp's and bnr_mbist's power windows, unloaded
bnr_mbist's fail flags from its fixed netlist, and ran the sign-off command
with ``--release`` on each of the eight configurations. The whole make took
153 minutes on 15 cores, and all eight runs ended in SIGNOFF PASS, each with
the lock compared and every recorded figure within its bound of the rows in
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS bnr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bnr_eco_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bnr_150_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bnr_square: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bnr_retain: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bnr_retain_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bnr_lp: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 398 s
   PASS  gatesim      24 of 24 items passed, 505 s
   PASS  power        4 of 4 items passed, 582 s
   PASS  mutants      2 of 2 items passed, 736 s
   PASS  drc          3 of 3 items passed, 970 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS bnr_mbist: 31 passed; not applicable: rebuilt, levels, faults

The square, bnr_lp and bnr_mbist now pass the frozen check too, against
their own release 1.7 layouts, so each has 31 checks where release 1.7 had
30. Each start came out with its release 1.7 hash (aea8f314, 41693aec,
b9551d3c, 8b1a2aaa, e3a5cb4e, 56b2961e, bfd57825), and each layout with the
busy hold equals the one of run 36 byte for byte (bnr_b 723fd347, bnr_eco_b
326b69bf, bnr_150_b ab3c6d8b, bnr_square d1d72f32, bnr_retain d8fde155,
bnr_lp 876d51d2, bnr_mbist 43b712e9; SHA-256 prefixes).

.. list-table:: Release 1.8 against release 1.7 (sign-off's readings, ns)
   :header-rows: 1

   * - product
     - setup, 1.7 to 1.8
     - hold slow, fast
     - shift setup, 1.7 to 1.8
     - placed cells, 1.7 to 1.8
   * - bnr_b
     - +0.613 to +0.612
     - +0.113, +0.043
     - +5.775 to +5.775
     - 66,843 to 66,847
   * - bnr_eco_b
     - +0.339 to +0.338
     - +0.225, +0.102
     - +5.775 to +5.775
     - 67,774 to 67,778
   * - bnr_150_b
     - +0.117 to +0.117
     - +0.132, +0.065
     - +5.775 to +5.775
     - 66,953 to 66,957
   * - bnr_square
     - +1.193 to +1.193
     - +0.136, +0.066
     - +5.935 to +5.929
     - 66,081 to 66,085
   * - bnr_retain
     - +0.346 to +0.346
     - +0.132, +0.060
     - +5.775 to +5.775
     - 68,804 to 68,808
   * - bnr_retain_eco
     - +0.071 to +0.071
     - +0.132, +0.060
     - +5.775 to +5.775
     - 68,804 to 68,808
   * - bnr_lp
     - +0.210 to +0.210
     - +0.121, +0.036
     - +5.484 to +5.472
     - 66,405 to 66,409
   * - bnr_mbist
     - +0.209 to +0.209
     - +0.133, +0.035
     - +6.050 to +6.053
     - 69,592 to 69,596

bnr_retain's 68,820 cells in earlier documents counted its 16 macros, which
sign-off's placed cells leave out. The shift figure is a ring_clk path through the ring's busy logic, into which
the OR now feeds. Power is unchanged to the tenth of a milliwatt: bnr_lp
streams 107.79 mW and idles at 7.74 mW (limits 110 and 15), bnr_mbist 108.38
and 7.55 mW, and its self-test window takes 166.94 mW. Coverage and mutants
read as in release 1.7: lines 100%, branches 99.8% (97.8% bnr_lp, 98.0%
bnr_mbist), mutants 30 of 30 and control mutants 18 of 20 (19 of 20 for
bnr_lp and bnr_mbist), with the same survivors (97 and 102, and 98 or 104 of
the low-power draw, ``feed_start`` inverted).

At a release the sign-off command leaves the DRC deck's extra rules out for a
design of this size, so they were not run on the busy hold's layouts, which
differ from release 1.7's by four cells and eight or nine routed nets.
``make handoff`` in the same build then wrote and read back the views of the
eight databases; bnr_lp's L reads 2.244 ns (+0.034 ns on the 2.210 ns
reference) and bnr_mbist's 2.451 ns, as at release 1.7, and every stream arc
stays within its bound.
