Run 12: 150 MHz grade, round 1 at 6.66 ns
==========================================

The 150 MHz grade runs the core at 6.66 ns on the frozen base, by timing ECO
rounds alone. Round 1 reads the routed base of the same make run. Read on
sign-off's wires at 6.66 ns with the setup uncertainty of 0.227 ns, the base
missed by 0.309 ns on 8 ends, with a TNS of 1.09 ns, and its hold was that of
the ECO revision's start.

.. code-block:: text

   eco: before setup_wns -0.309 setup_tns -1.090 hold_func_slow 0.126 macro_hold_func_slow 0.126 flop_hold_func_slow 0.235
               hold_func_fast 0.047 macro_hold_func_fast 0.047 flop_hold_func_fast 0.064

   # setup slack at 6.66 ns, func_slow: endpoints per 50 ps bin up to +0.3 ns
   bin -0.35 1   bin -0.20 2   bin -0.15 2   bin -0.10 2   bin -0.05 1
   bin +0.00 2   bin +0.05 11  bin +0.10 4   bin +0.15 8   bin +0.20 13   bin +0.25 19

Worst paths and their cause
---------------------------

Every failing end lay behind the coarse bank's read data: five lane registers
of the window and three numerator registers of the bilateral. The worst path
runs from capture_hit of coarse macro 1, whose fan-out tree of 1x buffers
(about four deep, eight loads each) drives the 96 select inputs of the
macro's read data mux, into a mux gate that drives a wire across the south
channel:

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time
        2  0.033  0.225  0.491   2.807 ^ u_coarse.u_bank.g_macro[1].capture_hit$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        7  0.042  0.223  0.267   3.472 v fanout21709/X (sg13g2_buf_1)
        8  0.041  0.219  0.334   3.809 v rebuffer19214/X (sg13g2_buf_1)
        6  0.041  0.221  0.334   4.146 v rebuffer19215/X (sg13g2_buf_1)
        6  0.113  1.469  1.229   5.378 ^ _064301_/Y (sg13g2_a22oi_1)
        1  0.067  0.882  0.748   7.025 ^ _074493_/Y (sg13g2_a21oi_1)
        1  0.190  1.205  1.114   8.148 ^ rebuffer11419/X (sg13g2_buf_1)
                                  8.518   data arrival time
                                 -0.309   slack (VIOLATED)

The tree's three 1x levels take 1.2 ns, and three 1x cells driving 67 to
190 fF take 3.1 ns. The bilateral's numerator paths show the same pattern
(a 1x buffer driving 177 fF with a 1.12 ns slew, an a21oi_2 driving 161 fF).
The limit is drive, not depth or macro access: the base's repair left these
cells because they met 7.575 ns. Across the design, 113 cells on paths with
under 0.5 ns of slack had an output slew over 0.5 ns.

Fix
---

The round (eco/grade150/round1.tcl) fixes the drivers first and repairs only
what is left:

- The four capture_hit trees: every buffer and inverter on a path with under
  0.5 ns of slack takes the 4x size, or the largest that fits where it stands
  (12 cells).
- Weak drivers: every cell on a path with under 0.5 ns of slack with an output
  slew over 0.5 ns takes its family's size nearest 4x that fits where it
  stands (31 cells), or a 4x buffer at its output where none fits, the family
  has no larger size (a22oi_1, o21ai_1) or the cell is a register (82).
- Setup repair by sizing, buffering and swaps, as in the ECO revision's round.
  After the drivers setup stood at +0.060 ns, over the repair's margin, so it
  changed nothing.
- Hold repair to 0.06 ns that pads only ends under the margin: 2 cells for the
  one SRAM input under it.
- The stronger drivers sped up short paths to the window's delay registers, so
  every end within 20 ps of the base's hold figures got a buffer (26). An
  earlier try with 5 ps left two ends 7 and 8 ps under the base's flop figure
  after routing.

A base cell may not move, so a larger size is taken only where it fits the
free sites beside the cell, fill taken out. A first try that sized freely
moved 57 resized cells, one of them 21.9 um. With the fit test no cell of the
base moved.

.. code-block:: text

   eco: capture_hit trees, 12 cells sized up
   eco: 113 weak drivers, 31 sized up, 82 buffered
   eco: after the drivers setup_wns 0.060
   eco: 26 ends padded to the base's hold
   eco: detailed route 0 violations, 0 antenna violations after 0 antenna rounds
   eco: after setup_wns 0.071 setup_tns 0.000 hold_func_slow 0.147 macro_hold_func_slow 0.147 flop_hold_func_slow 0.245
              hold_func_fast 0.070 macro_hold_func_fast 0.070 flop_hold_func_fast 0.085

The lane path of the table above now has +1.741 ns. The worst end after the
round is the core reset's recovery at the address registers of level-0
macro 3 (+0.071 ns), a chain of about 40 buffers of the reset distribution
that the round left alone; the worst data path is a carry chain of the
expand (+0.096 ns).

.. list-table::
   :header-rows: 1

   * - figure, on the round's wires
     - base
     - after round 1
   * - setup WNS, TNS at 6.66 ns
     - -0.309, -1.090 ns
     - +0.071, 0 ns
   * - ends under 0 ns, under +0.1 ns
     - 8, 21
     - 0, 9
   * - hold slow, SRAM inputs and flops
     - +0.126, +0.235 ns
     - +0.147, +0.245 ns
   * - hold fast, SRAM inputs and flops
     - +0.047, +0.064 ns
     - +0.070, +0.085 ns
   * - cells added, resized, moved, removed
     -
     - 110, 43, 0, 0 (0.23% of the base)

Hold listing of the base
------------------------

make grade150-hold-listing lists the base's ends under the ECO revision's hold
margin of 0.06 ns on sign-off's wires, and the ends behind the cells that the
ECO revision's round added. Exactly one end of the base lies under 0.06 ns, at
the fast corner, in both modes:

.. list-table::
   :header-rows: 1

   * - corner
     - SRAM address
     - SRAM data
     - SRAM control
     - flops
   * - slow, worst (ns)
     - over 0.2
     - +0.126
     - over 0.2
     - over 0.2
   * - fast, worst (ns)
     - +0.064
     - +0.047 (u_level0.g_macro[4] A_DIN[47])
     - +0.133
     - +0.064
   * - ends under 0.06 ns, slow and fast
     - 0, 0
     - 0, 1
     - 0, 0
     - 0, 0

The SRAM mask inputs are tied high and have no timed path. The ECO
revision's 931 added cells form 759 chains before 790 pins. 777 of those pins
are ends whose hold at the fast corner was 0.047 to 0.150 ns on the base; the
other 13 are inputs of the base's own hold cells.

.. list-table::
   :header-rows: 1

   * - ends padded by the ECO revision's round
     - ends
     - least, median, most hold on the base (ns)
   * - SRAM data
     - 191
     - 0.047, 0.105, 0.147
   * - SRAM address
     - 38
     - 0.064, 0.102, 0.134
   * - flops
     - 548
     - 0.064, 0.122, 0.150

So the ECO revision's record holds: one SRAM input lay under the margin, and
the repair padded ends up to 0.09 ns past it. The grade's repair pads only
ends under its margin.

Own checks and sign-off
-----------------------

The own checks passed on a clean build of commit f85ce5a, which gave the
base's final DEF again (SHA-256 432b4b89...) and the grade's 73bead0e...;
commit 437d2f1, which passes the hold option through the tool settings, gives
the same DEF at three and eight threads.

.. code-block:: text

   eco check: base 66856 cells; added 110, removed 0, resized 43, moved 0; touched 153 (0.23%), largest move 0.00 um
   eco check: 2284 clock tree cells, 2286 clock nets compared
   equivalence grade150_base: exit 0 after 2 s
   equivalence grade150_rtl: exit 0 after 20 s
   scan flush: 6186 shifts of 8 chains, 0 mismatches
   reset check: 14289 core cycles, 2706 ring cycles, 6144 output quads looked at, 0 errors

Between the round and the whole run, signoff run --only slack,electrical
passed with +0.117 ns of setup and +0.065 ns of hold. Sign-off's worst setup
end is the round's, the core reset's recovery at the level-0 macro 3 address
registers, but it reads it 46 ps faster than the round's extraction does
(+0.117 against +0.071 ns), and the worst data path 65 ps faster (+0.161
against +0.096 ns). For the ECO revision the two agreed within 7 ps. We have
not found the cause; the round's reading is the more pessimistic. The whole sign-off of
the grade from the same clean build ran with --record and passed 29 checks
in 3,200 s, DRC with the kit's extra rules taking 2,983 s:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 156 s
   PASS  slack        42 of 42 items passed, 158 s
   PASS  frozen       7 of 7 items passed, 367 s
   PASS  mutants      2 of 2 items passed, 473 s
   PASS  rtl          7 of 7 items passed, 628 s
           note: not a full proof: 141 of 44566 compare points rest on 20000 random cycles (u_coring.plane[0].u_lookup.scaled_3[0], ...)
   PASS  drc          3 of 3 items passed, 2983 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bnr_150: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check had nothing to compare, because that clone stood outside the
workplace that holds the locked files; CI compares them at every landing, and
the release run (run 13) did too. Equivalence stands as follows: the
equivalence checker proved the routed netlist equal to the RTL and to the
base's routed netlist in full; sign-off's equiv check proved it equal to the
synthesized netlist; sign-off's rtl check proved it equal to the RTL at
44,425 of 44,566 compare points and rests the other 141, the scaled products
of the coring lookup, on 64 random runs of 20,000 cycles. The mutant check
drew the same two control survivors as the base's run 9 (see run 5).

.. list-table::
   :header-rows: 1

   * - figure
     - ECO revision (run 10)
     - 150 MHz grade (run 12)
   * - core period
     - 7.30 ns
     - 6.66 ns
   * - setup slack, slow
     - +0.339 ns
     - +0.117 ns
   * - hold slack, slow and fast
     - +0.225, +0.102 ns
     - +0.132, +0.065 ns
   * - shift mode, setup and hold
     - +5.775, +0.102 ns
     - +5.775, +0.065 ns
   * - cells added, resized, moved against the base
     - 931, 92, 0
     - 110, 43, 0
   * - nets rerouted
     - 2,063
     - 367
   * - cell area
     - 1,366,272 um2
     - 1,361,056 um2
   * - power on the workload, clock tree
     - 110.75, 22.4 mW
     - 120.35, 24.6 mW
   * - static drop, VDD
     - 0.21%, 2.49 mV
     - 0.23%, 2.72 mV
   * - frame rate goal
     - 109.59 fps
     - 120.12 fps

Not checked here: the lock (see above), and hand-off views other than those
of make handoff-grade150, which were read back with setup +0.071 ns and hold
+0.147 and +0.070 ns at slow and fast.
