Releases and released revisions
===============================

The block has had nine releases. Release 1.8 ships revision B of the three
speed grades, the square derivative, revision R, revision R at 137 MHz, the
low-power derivative bnr_lp and revision T bnr_mbist, each with the busy
hold; release 1.7 the same eight without it, release 1.6 the first seven,
release 1.5 the first six, release 1.4 the first five, release 1.3 the first
four and release 1.2 revision B alone. Releases 1.0 and 1.1 stay as the
records of the base, the ECO revision and the 150 MHz grade that they
shipped.

Releases
--------

Release 1.8 is commit 66ebdc1. It ships the eight products of release 1.7,
each with the busy hold (review item X2): ring_busy stays 1 for two ring
cycles after the update request is withdrawn, so that a core reset in the
handshake cannot make it fall and rise again with no update. It is a
functional ECO of four cells on each final database of release 1.7 (run 36).
From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt
the released databases and every start to its release 1.7 hash, made the
busy hold on the seven layouts, passed their own checks, and ran ``signoff
run`` with ``--release`` on the eight configurations. All eight ended in
**SIGNOFF PASS** (run 37), in 153 minutes on 15 cores. ``make handoff`` wrote
and read back the views of the eight databases, with each L and its stream
arcs held to their bounds.

Release 1.7 is commit b95b906. It ships what release 1.6 shipped and adds
bnr_mbist, bnr_lp's function with a March C- memory self-test of the 16
macros and three test pins, laid out afresh in the same outline. From a
clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every
earlier product with its DEF hash, built bnr_mbist, passed the own checks of
all eight, and ran ``signoff run`` with ``--release`` on each of their
configurations. All eight ended in **SIGNOFF PASS** (run 35), in 143
minutes on 15 cores, and every final DEF of the build equals its earlier one
byte for byte. ``make handoff`` wrote and read back the views of the eight
databases, with each L and its stream arcs held to their bounds.

Release 1.6 is commit 9027f83. It ships what release 1.5 shipped and adds
bnr_lp, revision R's function at 137 MHz laid out afresh for power in
bnr_retain_eco's slot. From a clean checkout of it,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt every earlier product with
its DEF hash, built bnr_lp, passed the own checks of all seven, and ran
``signoff run`` with ``--release`` on each of their configurations. All
seven ended in **SIGNOFF PASS** (run 32), in 126 minutes on 15 cores, and
every final DEF of the build equals its earlier one byte for byte.
``make handoff`` wrote and read back the views of the seven databases and
held bnr_lp's insertion delay and stream arcs to bnr_retain_eco's slot.

Release 1.5 is commit aaa49a4. It ships what release 1.4 shipped and adds
bnr_retain_eco, revision R at 137 MHz, which is revision R's layout with a
second sign-off at 7.30 ns. From a clean checkout of it,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt the released databases with
their DEF hashes, made revision B of each, the square, revision R and its
137 MHz round, passed the own checks of all six, and ran ``signoff run``
with ``--release`` on each of their configurations. All six ended in
**SIGNOFF PASS** (run 28), in 98 minutes on 15 cores, and every final DEF of
the build equals its earlier one byte for byte. ``make handoff`` wrote and
read back the views of the six databases, now with the parasitics that
sign-off extracts.

Release 1.4 is commit 94b06d7. It ships revision B of the three speed grades,
the square derivative bnr_square and revision R bnr_retain, the 132 MHz
product with per-plane detail retention. From a clean checkout of it,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt the released databases with
their DEF hashes, made revision B of each, the square and revision R, passed
the own checks of all five, and ran ``signoff run`` with ``--release`` on
``signoff/bnr_b.toml``, ``signoff/bnr_eco_b.toml``, ``signoff/bnr_150_b.toml``,
``signoff/bnr_square.toml`` and ``signoff/bnr_retain.toml``. All five ended in
**SIGNOFF PASS** (run 25), in 86 minutes on 15 cores, and every final DEF of
the build equals its earlier one byte for byte. ``make handoff`` wrote and read
back the views of the five databases.

Release 1.3 is commit 8437b27. It ships revision B of the three speed grades
and the square derivative bnr_square. From a clean checkout of it,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt the released databases with
their DEF hashes, made revision B of each and the square, passed the own
checks of all four, and ran ``signoff run`` with ``--release`` on
``signoff/bnr_b.toml``, ``signoff/bnr_eco_b.toml``, ``signoff/bnr_150_b.toml``
and ``signoff/bnr_square.toml``. All four ended in **SIGNOFF PASS** (run 20),
in 56 minutes on 15 cores, and every final DEF of the build equals its
earlier one byte for byte. ``make handoff`` wrote and read back the views of
the four databases.

Release 1.2 is commit 0a25474, and it ships revision B of all three speed
grades. From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt the released databases with their DEF hashes, made revision B of
each, passed their own checks, and ran ``signoff run`` with ``--release`` on
``signoff/bnr_b.toml``, ``signoff/bnr_eco_b.toml`` and
``signoff/bnr_150_b.toml``. All three ended in **SIGNOFF PASS** (run 17). The
whole make took 54 minutes on 15 cores. At a release the sign-off command
leaves the kit's extra DRC rules out for a design of this size. They passed
in run 16 on the same layouts, so ``make signoff`` without ``--release`` takes
about two and a half hours. ``make handoff`` wrote and read back the views of
the three revision B databases.

Release 1.1 is commit b909c64, with the base, the ECO revision and the
150 MHz grade, all three **SIGNOFF PASS** with ``--release`` from a clean
checkout (run 13). Release 1.0 is commit 3f0a96c, with the base and the ECO
revision, both **SIGNOFF PASS** with ``--release`` (run 11). Both carry the
copy defect of review item H1.

The repository keeps no tags, so a release is named by its commit.

Figures by product
------------------

Setup is at the slow corner with 5% derates and extracted parasitics, hold at
the slow and fast corners. Every revision B figure is from sign-off's recorded
run 16 at commit ae21ff6, every square figure from its recorded run 19 at
commit 62af77f, every bnr_retain figure from its recorded run 24 at commit
9c4cfa7 and every bnr_retain_eco figure from its recorded run 27 at commit
6163390, unless the row says otherwise. Those layouts are the starts of the
busy hold, which adds four cells to each and changes no figure below by more
than the sign-off readings of release 1.8 show (run 37: setup within 1 ps,
hold within 1 ps, shift setup down by up to 12 ps, four more placed cells);
the README gives release 1.8's figures. The hand-off views are written from
the parasitics that sign-off extracts (run 26).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - bnr_b, 7.575 ns
     - bnr_eco_b, 7.30 ns
     - bnr_150_b, 6.66 ns
     - bnr_square, 7.30 ns
     - bnr_retain, 7.575 ns
     - bnr_retain_eco, 7.30 ns
   * - core clock
     - 132 MHz base, 137 MHz ECO, 150 MHz grade, at slow with OCV; setup uncertainty 3% (0.227 ns kept at 7.30 and 6.66 ns, 0.219 ns for the square)
     - setup slack +0.613 ns
     - setup slack +0.339 ns
     - setup slack +0.117 ns
     - setup slack +1.193 ns at 7.30 ns with 0.219 ns uncertainty
     - setup slack +0.346 ns
     - setup slack +0.071 ns at 7.30 ns (round and read-back +0.070 ns)
   * - hold
     - 50 ps uncertainty, slow and fast
     - +0.113 ns slow, +0.043 ns fast
     - +0.225 ns slow, +0.102 ns fast
     - +0.132 ns slow, +0.065 ns fast
     - +0.135 ns slow, +0.066 ns fast
     - +0.132 ns slow, +0.060 ns fast
     - +0.132 ns slow, +0.060 ns fast
   * - hold apart at SRAM inputs and flops
     - not under the released revision's
     - SRAM inputs +0.126 slow, +0.047 fast; flops +0.235, +0.064 (run 15, equal to the base's)
     - SRAM inputs +0.241, +0.106; flops +0.304, +0.102 (run 15, equal to the released)
     - SRAM inputs +0.147, +0.070; flops +0.245, +0.085 (run 15, equal to the released)
     - SRAM inputs +0.135 slow, +0.066 fast; flops +0.364, +0.131 (own reading on sign-off's wires, run 19)
     - SRAM inputs +0.140 slow, +0.064 fast; flops +0.194, +0.063 (round's own reading, run 23)
     - SRAM inputs +0.132 slow, +0.060 fast; flops +0.199, +0.065 (round's reading on sign-off's wires, run 27)
   * - settings copies
     - only at edges that advance, or while idle
     - boundary sweep passes, 123 trials (run 14); gate-level runs pass (run 16)
     - same RTL and bench
     - same RTL and bench
     - revision B's RTL and bench; gate-level runs pass (run 19)
     - revision B's rule, retain copied with the coring group; gate-level runs pass (run 24)
     - revision R's RTL and bench; gate-level runs pass (run 27)
   * - scan shift
     - 40 ns on both clocks
     - setup +5.775 ns (ring_rst_n to ring_busy through the scan bypass), hold +0.043 ns
     - setup +5.775 ns, hold +0.102 ns
     - setup +5.775 ns, hold +0.065 ns
     - setup +5.935 ns (ring_rst_n to ring_busy through the scan bypass), hold +0.066 ns
     - setup +5.775 ns, hold +0.060 ns
     - setup +5.775 ns, hold +0.060 ns
   * - throughput
     - one quad a cycle: 105 fps at 132 MHz, 109 fps at 137 MHz, 120 fps at 150 MHz
     - 1.0000 quads a cycle sustained, 105.61 fps
     - 109.59 fps from the same figure
     - 120.12 fps from the same figure
     - 1.0000 quads a cycle sustained, 109.59 fps
     - 1.0000 quads a cycle sustained, 105.61 fps
     - 1.0000 quads a cycle sustained, 109.59 fps
   * - latency
     - 12W + 24 cycles
     - 10W + 81 cycles gap-free; slack 303 at W = 244 with the hold after the last stripe (bench)
     - same RTL and bench
     - same RTL and bench
     - same RTL and bench; slack 303
     - 10W + 82 cycles gap-free; slack 302 (bench)
     - 10W + 82 cycles gap-free; slack 302 (bench)
   * - ECO limits
     - at most 3% of the base's 66,856 instances touched, no move over 20 um, no macro, pin, supply wire or clock tree cell changed
     - 3 cells added, none resized, moved or removed; 6 nets rerouted
     - the same
     - the same
     - not applicable, a fresh layout
     - 1,972 cells added, 8 removed, none resized or moved: 1,980 touched (2.96%), revision B's three included; existing clock-tree cells unchanged (run 23)
     - round 1 touched none of revision R's cells: 0 added, removed, resized or moved, 1,980 in all, largest move 0 um (run 27)
   * - equivalence
     - routed netlist equal to the golden netlist and to the patched RTL
     - proved by the equivalence checker (run 15) and by sign-off's equiv check
     - the same
     - the same
     - synthesized, placed and routed netlists proved equal to the patched RTL (run 19); sign-off's equiv and rtl checks pass
     - routed netlist proved equal to the golden netlist and to the patched RTL (runs 23, 24)
     - round 1's netlist proved equal to revision R's routed netlist and to the golden netlist (run 27); sign-off's equiv and rtl checks pass
   * - size
     - about 32,000 placed cells
     - 66,843 final, 55,154 in the golden netlist (planned size corrected)
     - 67,774 final
     - 66,953 final
     - 66,081 final, 55,535 synthesized
     - 68,820 final, 57,028 in the golden netlist
     - 68,820 final, revision R's layout
   * - macros
     - 16 single-port 256x48
     - 16, 1,133,598 um2
     - unchanged
     - unchanged
     - 16, 1,133,598 um2
     - unchanged
     - unchanged
   * - outline
     - 1.6:1, 53% starting utilisation; die 3,540,000 to 3,560,000 um2; the square about 1:1 (0.95 to 1.05) at 53%
     - core 2352.96 x 1474.20 um, 52.8%; die 2373.12 x 1496.88 um, 3,552,276 um2
     - unchanged (frozen)
     - unchanged (frozen)
     - core 1861.44 x 1859.76 um (1.001:1), 53.1%; die 1881.60 x 1882.44 um, 3,541,999 um2
     - unchanged (frozen)
     - unchanged (frozen)
   * - layers
     - signals Metal1 to Metal5, supply on TopMetal1 and TopMetal2
     - signals Metal2 to Metal5, straps on TopMetal1 and TopMetal2, Metal5 over the macros
     - unchanged
     - unchanged
     - signals Metal2 to Metal5, straps on TopMetal1 and TopMetal2, Metal5 over the macros
     - unchanged
     - unchanged
   * - routing
     - no violation
     - 0 router and 0 antenna violations after the reroute
     - the same
     - the same
     - 0 router and 0 antenna violations
     - 0 router and 0 antenna violations
     - revision R's routing
   * - static IR drop
     - 3% a rail
     - 0.20% (2.41 mV) on VDD
     - 0.21% (2.49 mV) on VDD
     - 0.23% (2.72 mV) on VDD
     - 0.23% (2.71 mV) on VDD
     - 0.20% (2.40 mV) on VDD
     - 0.21% (2.49 mV) on VDD
   * - clock tree
     - fanout 8, registers at ports near the mean
     - skew 0.249 ns core_clk at sign-off; port registers within 0.067 ns
     - unchanged tree; port registers within 0.067 ns
     - unchanged tree; port registers within 0.068 ns
     - port registers within 0.114 ns of the mean
     - 233 new flops: 30 on existing leaves, 203 on 29 new leaf cells; port registers within 0.063 ns
     - revision R's tree
   * - scan
     - full scan, chains within one clock domain
     - 8 chains: 7 on core_clk (1,719 or 1,720 flops), 1 on ring_clk (1,639); flush passes on the routed netlist
     - flush passes
     - flush passes
     - 8 chains: 7 on core_clk (1,719 or 1,720 flops), 1 on ring_clk (1,639); flush passes on the routed netlist
     - 7 on core_clk (1,750 or 1,751 flops), 1 on ring_clk (1,655); flush passes
     - revision R's chains; flush passes
   * - coverage, mutants
     - 90% of lines and branches; mutant bars
     - 100% lines, 99.8% branches; mutants pass with two control survivors
     - same RTL and bench
     - same RTL and bench
     - 100% lines, 99.8% branches; 30 of 30 and 18 of 20 caught
     - 100% lines, 99.8% branches; 30 of 30 and 18 of 20 caught
     - 100% lines, 99.8% branches; 30 of 30 and 18 of 20 caught
   * - DRC
     - no marker
     - 0 markers, main and extra rules
     - 0 markers, main and extra rules
     - 0 markers, main and extra rules
     - 0 markers, main and extra rules
     - 0 markers, main and extra rules
     - 0 markers, main and extra rules
   * - LVS
     - every pin on its net
     - passed
     - passed
     - passed
     - passed
     - passed
     - passed
   * - power
     - not bounded
     - 106.96 mW on the workload
     - 110.75 mW on the workload
     - 120.35 mW on the workload
     - 108.41 mW on the workload
     - 109.49 mW on the workload
     - 113.26 mW on the workload
   * - hand-off views
     - read back into a timing session (``make handoff``) with no negative slack
     - setup +0.612 ns, hold +0.114 slow, +0.043 fast
     - setup +0.338 ns, hold +0.226, +0.102
     - setup +0.116 ns, hold +0.132, +0.065
     - setup +1.191 ns, hold +0.135 slow, +0.066 fast
     - setup +0.345 ns, hold +0.132 slow, +0.060 fast
     - setup +0.070 ns, hold +0.132 slow, +0.060 fast

bnr_lp's figures are from its recorded run 31 at commit 8112acb, and its
hand-off read-back from release 1.6 (run 32), against the targets of the 137 MHz retention
product and its own power targets.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - bnr_lp, 7.30 ns
   * - core clock
     - 137 MHz at slow with OCV, setup uncertainty 0.227 ns
     - setup slack +0.210 ns
   * - hold
     - 50 ps uncertainty, slow and fast
     - +0.121 ns slow, +0.036 ns fast
   * - scan shift
     - 40 ns on both clocks
     - setup +5.484 ns, hold +0.036 ns
   * - frame rate, latency
     - 109 fps; within 12W + 24 cycles
     - 109.59 fps; 10W + 82, slack 302 cycles
   * - power while streaming
     - at most 110 mW, typical corner, func
     - 107.79 mW (clock network 19.75, flops 58.95, logic 16.36, macros 12.73)
   * - power while idle
     - at most 15 mW, reset to the first input quad
     - 7.74 mW, by sign-off's power check on ``signoff/power_idle.toml``
   * - power over the whole run
     - reported
     - 78.17 mW
   * - outline, floorplan
     - the base's die, macro rows, channels, pins and grid
     - 2373.12 x 1496.88 um, the base's scripts; starting utilisation 52.8% (band 51.8 to 53.8%)
   * - insertion delay L (mean over the core_clk registers, slow view)
     - within 0.05 ns of bnr_retain_eco's 2.210 ns
     - 2.244 ns (2.225 ns at the 105 stream port registers)
   * - full scan
     - every flop in eight chains within their domains
     - 1,760 or 1,761 flops on each core_clk chain with 72 spare flops among them, 1,655 on ring_clk; flush clean
   * - size
     - about 32,000 placed cells (corrected in the plan)
     - 66,405 cells, 13,979 flops, 78 clock gates, 576 spare cells
   * - static IR drop
     - 3% a rail
     - 0.24% VDD, 0.20% VSS
   * - DRC, LVS, routing
     - clean
     - 0 markers with the extra rules, passed, 0
   * - coverage, mutants
     - 90% lines and branches; mutant bars
     - 100% lines, 97.8% branches; 30 of 30 and 19 of 20 caught
   * - equivalence
     - routed netlist equal to the low-power RTL; the low-power RTL against revision R's attempted
     - synthesized, placed and routed netlists proved; against revision R's RTL a difference at the macros' clock pins (4,771 points), as expected

bnr_mbist's figures are from its recorded run 34 at commit 3b9e1e1, against
bnr_lp's targets and its own; its hand-off read-back is from run 33.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - bnr_mbist, 7.30 ns
   * - core clock
     - 137 MHz at slow with OCV, setup uncertainty 0.227 ns
     - setup slack +0.209 ns slow, +2.752 typical, +3.309 fast
   * - hold
     - 50 ps uncertainty, slow and fast
     - +0.133 ns slow, +0.075 typical, +0.035 fast
   * - scan shift
     - 40 ns on both clocks
     - output setup +6.050 ns, hold +0.035 ns
   * - test ports
     - mbist_* on core_clk, input 2.9 ns, output 3.3 ns
     - mbist_fail output setup +1.500 ns slow
   * - frame rate, latency
     - 109 fps; within 12W + 24 cycles
     - 109.59 fps; 10W + 82, slack 302 cycles
   * - power while streaming
     - at most 110 mW, typical corner, func
     - 108.38 mW (clock network 20.02, flops 59.21, logic 16.42, macros 12.73)
   * - power while idle
     - at most 15 mW, reset to the first input quad
     - 7.55 mW, by sign-off's power check on ``signoff/power_mbist_idle.toml``
   * - memory self-test
     - reported: cycles, power and static drop on the test's window
     - 5,129 cycles, 5,120 accesses at each macro; 166.93 mW (macros 80.66); 0.23% VDD, 0.25% VSS
   * - outline, floorplan
     - the base's die, with three more pins in the east gap of row 6
     - 2373.12 x 1496.88 um; starting utilisation 54.5% (band 53.5 to 55.5%); its own pin order
   * - insertion delay L (mean over the core_clk registers, slow view)
     - reported
     - 2.451 ns (2.433 ns at the 105 stream port registers)
   * - full scan
     - every flop in eight chains within their domains, fail flags included
     - 1,787 or 1,788 flops on each core_clk chain, 1,655 on ring_clk; flush clean
   * - size
     - at most 64,000 cells (the locked ceiling)
     - 56,119 synthesized, 53,580 by sign-off's count; 14,095 flops, 81 clock gates, 576 spare cells
   * - static IR drop
     - 3% a rail
     - 0.20% VDD, 0.20% VSS
   * - DRC, LVS, routing
     - clean
     - 0 markers with the extra rules, passed, 0
   * - coverage, mutants
     - 90% lines and branches; mutant bars
     - 100% lines, 98.0% branches; 30 of 30 and 19 of 20 caught
   * - equivalence
     - routed netlist equal to revision T's RTL; with mbist_start tied low against bnr_lp's RTL attempted
     - synthesized, placed and routed netlists proved; against bnr_lp's RTL three attempts without an answer

Open items
----------

- Releases 1.0 and 1.1 carry the copy defect of review item H1 and stay as
  released. Revision B corrects it in releases 1.2 to 1.7.
- The specification places the bilateral's copy only at the start of the
  stripe's first window, but the sweep found the boundary two cycles before
  the bench's derived range, inside its margin of six cycles (run 14).
- The bench reports a quad computed with a mix of settings that its case does
  not hold as "none of the case", so run 14's mixes were identified with the
  reference model by hand.
- The ECO revision's round touched 1,023 cells, half of the 3% allowed, for
  one SRAM input under 0.06 ns, because its hold repair also padded 777 ends
  up to 0.09 ns past the margin (listing in run 12). It stays as released.
  The 150 MHz grade's repair mends that input with two cells and pads only
  ends under its margin.
- 192 registers stay only because of the register policy (12,193 um2 as scan
  flops, 0.9% of the cell area), and the RTL is frozen (specification,
  section Registers kept by the register policy).
- Two control mutants survive in every revision's draw (releases and
  released revisions, section Mutants).
- A core reset during a settings update ends with the new settings or the
  defaults in every unit (review item X2). The handshake reset phase checks
  ring_busy and the next load, but not which of the two outcomes came, and
  it resets only while the block is idle (run 36). Releases up to 1.7 lack
  the busy hold.
- A lone 2048x2048 frame reaches 119.94 fps at 6.66 ns, so the grade's goal of
  120 fps holds for streamed frames (specification, section Throughput).
- Sign-off read the grade's worst setup end (the core reset's recovery at the
  level-0 macro 3 address registers) 46 ps faster than its rounds did. Run 26
  traced 44 ps of it to the router's extraction, which gives short nets more
  capacitance than sign-off's. The hand-off views now carry sign-off's
  extraction, but the earlier rounds keep the router's, so their repairs and
  final DEFs stay as released. Which extraction is nearer the silicon was not
  judged.
- The abstract closes TopMetal1 over the whole core instead of drawing its
  straps, since the writer treats it as a busy layer (integration notes).
- In the square each level-0 write-data register, one for three macros in
  the base's rows, feeds macros of two channels, and about 370 nets cross
  each pair of back-to-back rows in the one gap. The RTL is revision B's,
  so the gap's routing share carries it (run 18).
- Revision R's round places at one seed, with a density of 0.95 and a fence
  of 800 um chosen from its trials, and small changes moved its routed slack
  by up to 0.4 ns (run 23). It touches 1,980 instances of the 2,005 allowed,
  and 1,984 with the busy hold.
  Sign-off's rtl check leaves 152 of 45,265 points to random runs, the
  retain stage's product among them, which the equivalence checker proved.
  A core reset that clears the active retain is not visible at the ports,
  since the gains reset with it (run 21).
- The square's floorplan trials and its layout ran at one seed of the placer,
  and sign-off's rtl check leaves 145 of its 44,566 points to random runs,
  which the equivalence checker proved (run 19).
- bnr_retain_eco is revision R's layout itself, and sign-off refuses a frozen
  start equal to the final layout, so its frozen table starts from revision
  B's base database as bnr_retain's does. The comparison with revision R's
  final DEF and the round's equivalence proofs stand for a table on revision
  R's layout (run 27).
- Port paths read up to 155 ps apart between the hand-off read-back and
  sign-off (shift mode's ring_rst_n to ring_busy, +5.620 against +5.775 ns),
  and that gap was not traced (run 26).
- bnr_lp's low-power RTL is not equivalent to revision R's by the checker
  (the schedule clock stops while idle and gated registers hold other values
  in unused cycles), so the locked bench on its RTL and netlists is the
  evidence that the function is revision R's. Control mutant 98 survives
  that bench, and nine branches are not reached, eight of them the reset
  side of assertion blocks on the schedule clock (run 31).
- bnr_lp streams at 107.79 mW, 2.2 mW under its limit. The level-0 and
  level-2 reduces, which work on half the rows and windows, and smaller clock
  leaves were left as levers not taken (run 30). Its fast hold is +0.036 ns,
  since hold was repaired to 0 without the base's margin.
- bnr_lp's out_quad while out_valid is 0 differs from revision R's, which the
  interface now leaves undefined for every product.
- bnr_mbist's equivalence with bnr_lp's RTL, with mbist_start tied low, was
  tried three times and the checker gave no answer (run 34), so the locked
  runs' checks in its bench are the evidence that the function with the test
  idle is bnr_lp's. Control mutant 104 (bnr_lp's 98) survives its bench.
- bnr_mbist's L is 0.21 ns above bnr_lp's and the cause was not traced; its
  pins keep their sides and ranges but not bnr_lp's positions, so a top
  takes its own views and pin order (run 33).
- bnr_mbist's test adds four nets across rows 2 and 3, not the three of the
  plan: the spine sequencer's write bit reaches row write-data registers that
  the placer put north of the rows (run 33).
- The flow's power recovery can leave a detoured net over its slew or
  capacitance limit that only the extracted wires show; bnr_mbist's
  electrical ECO stage mends it, bnr_lp's flow has none (run 33).
- bnr_mbist streams 108.38 mW, 1.6 mW under its limit, and its fast hold is
  +0.035 ns, repaired to 0 without the base's margin.

Make targets
------------

The test command is ``make ci``. The other targets:

.. list-table::
   :header-rows: 1

   * - target
     - what it builds
   * - ``make gds``
     - the base to its routed database and GDS
   * - ``make eco``
     - the ECO revision, round by round on the routed base
   * - ``make grade150``
     - the 150 MHz grade, round by round on the routed base
   * - ``make revb``
     - revision B of all three, from their released databases
   * - ``make revb-own-checks``
     - the released DEFs' hashes, the golden netlist's proof, and for each revision B the comparison with its released database, equivalence, scan flush, reset check and floorplan check
   * - ``make revb-bench``, ``make revb-bench-released``
     - the boundary sweep on revision B's RTL (must pass) and on the released RTL (must fail)
   * - ``make square``
     - the square derivative from revision B's RTL to its GDS in ``build/square``
   * - ``make square-own-checks``
     - the square's equivalence, scan flush, reset check and floorplan check
   * - ``make retain``
     - revision R's round on revision B's base database, to its GDS in ``build/retain/base``
   * - ``make retain-own-checks``
     - revision R's comparison with the released base (and its broken copy), equivalence, scan flush, reset check and floorplan check
   * - ``make retain-bench``, ``make retain-bench-revb``, ``make retain-model-check``
     - revision R's bench on its RTL (must pass) and on revision B's (must fail), and its model against every released case
   * - ``make retain-eco``
     - revision R's round at 7.30 ns on revision R's final database, with the parasitics that sign-off extracts
   * - ``make retain-eco-own-checks``
     - revision R's own checks, the comparison with revision R's final DEF (and its broken copy), and the round's netlist against revision R's routed netlist and the golden netlist
   * - ``make retain-eco-correlation``, ``make grade150-correlation``
     - the worst path of revision R at 7.30 ns and of the 150 MHz grade at 6.66 ns with two timers on two extractions, arc by arc
   * - ``make own-checks``, ``make eco-own-checks``, ``make grade150-own-checks``
     - the same checks for the released revisions
   * - ``make grade150-hold-listing``
     - the base's ends under 0.06 ns of hold, and the ends that the ECO revision's hold cells delay
   * - ``make lp``
     - the low-power derivative from revision R's RTL and its power patch to its GDS in ``build/lp``
   * - ``make lp-own-checks``
     - the derivative's floorplan check on the final DEF, equivalence of its synthesized, placed and routed netlists with its RTL, scan flush, reset check, and its idle and whole-run power with the idle limit of 15 mW
   * - ``make lp-load-fractions``, ``make retain-eco-power-windows``, ``make lp-power-breakdown``
     - the load fractions of the gated register groups on revision R's and the low-power RTL, bnr_retain_eco's power on the streaming and idle windows (whose idle figure must fail the 15 mW limit), and the power of both layouts by class, unit and register group
   * - ``make lp-spare-report``, ``make lp-clock-tree-report``, ``make equivalence-lp-retain``
     - the spare groups with their chain positions, both clock trees, and the equivalence attempt of the low-power RTL against revision R's
   * - ``make mbist``
     - revision T from the low-power RTL and its self-test patch to its GDS in ``build/mbist``, with the electrical ECO stage on the routed database
   * - ``make mbist-own-checks``
     - revision T's floorplan check on the final DEF, equivalence of its three netlists with its RTL, scan flush, reset check on RTL and routed netlist with the test outputs, the unload of the fail flags after a test with a planted fault, and its idle power (limit 15 mW) and the power and static drop of the test's window
   * - ``make mbist-bench``, ``make mbist-bench-broken``, ``make mbist-model-check``, ``make mbist-model-check-broken``
     - revision T's bench with the SRAM model on its RTL, the wrong designs that it must fail, and the SRAM model against the kit's model with its broken copies
   * - ``make mbist-crossings``, ``make mbist-flag-report``, ``make equivalence-mbist-lp``, ``make mbist-unload-broken``, ``make mbist-reset-check-broken``
     - the nets across rows 2 and 3 in bnr_lp and revision T, the fail flags' chain positions, the equivalence attempt with bnr_lp's RTL, and the unload and reset checks failing on bad inputs
   * - ``make busy``
     - the busy hold on the seven final databases of release 1.7, in ``build/busy/PRODUCT``, with the golden netlists in ``build/busy/golden``
   * - ``make busy-own-checks``, ``make busy-start-hashes``
     - for each product the comparison with its start, equivalence of its golden netlist and its routed netlist, scan flush, reset check and floorplan check; the starts' DEF hashes
   * - ``make busy-bench``, ``make busy-bench-unfixed``
     - core_reset with the handshake reset phase on the fixed RTL of each variant (must pass) and on the RTL without the hold (must fail in the phase alone)
   * - ``make busy-power-windows``, ``make busy-bnr_mbist-unload``, ``make equivalence-busy-golden-revb-broken``
     - bnr_lp's and bnr_mbist's idle, whole-run and test windows on the fixed layouts, the fail-flag unload on bnr_mbist's fixed netlist, and the golden check failing on revision B's golden netlist without the hold
   * - ``make handoff``
     - GDS, LEF, Liberty (slow, typical, fast), netlists, SPEF and SDC of the eight products in ``build/handoff/``, each read back; ``make handoff-readback-broken`` shows the read-back failing on a negative slack and on a loaded net without wires, and ``make handoff-stream-broken`` bnr_lp's insertion and stream checks failing on bad inputs; ``make handoff-released`` for releases 1.0 and 1.1
   * - ``make picture``
     - pictures of the routed layouts
   * - ``make pin-order``, ``make pin-order-square``, ``make pin-order-mbist``
     - the pin order tables from the base's, the square's and revision T's final DEFs
   * - ``make signoff``
     - from a clean checkout: the released databases, revision B of each, the square, revision R, the low-power derivative and revision T, each start's hash, the busy hold on each, its own checks and the whole sign-off of the eight configurations (``SIGNOFF_FLAGS=--record`` or ``--release``); ``make signoff-released`` signs off the released configurations. The starts' own checks and revision R's 137 MHz round are no longer part of it; they run as they did at release 1.7 (commit b95b906)

Released revisions 1.0 and 1.1
------------------------------

The frozen base is commit 895a19d, signed off in run 8. Its RTL and layout
scripts are unchanged since, except that the floorplan's outline, channel
heights, macro places and pin ranges became fixed settings (commit d40b7d5),
which give the same final DEF. make rebuilds it exactly (SHA-256
432b4b89...). The ECO revision is the routed base after the scripted rounds
in ``eco/``, signed off by ``signoff/bnr_eco.toml``. The 150 MHz grade is the
routed base after the rounds in ``eco/grade150/``, signed off by
``signoff/bnr_150.toml`` at 6.66 ns. Its first round reads the routed base,
not the ECO revision, so that every cell it touches counts against the base.
The rounds of both are logged in ``runs/eco_rounds.rst``. These
configurations stay as the records of releases 1.0 and 1.1, and
``make signoff-released`` still signs them off. All three carry the copy
defect of review item H1, which revision B corrects.

.. list-table::
   :header-rows: 1

   * - target
     - base, 7.575 ns
     - ECO revision, 7.30 ns
     - 150 MHz grade, 6.66 ns
   * - setup slack
     - +0.613 ns (run 9, 79e1843)
     - +0.339 ns (run 10, aed7d18)
     - +0.117 ns (run 12, f85ce5a)
   * - hold slack, slow and fast
     - +0.113, +0.043 ns (run 9)
     - +0.225, +0.102 ns (run 10)
     - +0.132, +0.065 ns (run 12)
   * - ECO rounds
     -
     - 1,023 cells (1.53%): 931 added, 92 resized (run 10)
     - 153 cells (0.23%): 110 added, 43 resized (run 12)
   * - equivalence
     - synthesized, placed and routed netlists proved equal to the RTL
     - routed netlist proved equal to the base's and to the RTL
     - routed netlist proved equal to the base's and to the RTL
   * - final cells
     - 66,840
     - 67,771
     - 66,950
   * - static IR drop, VDD
     - 0.20% (2.4 mV)
     - 0.21% (2.49 mV)
     - 0.23% (2.72 mV)
   * - power on the workload
     - 106.96 mW
     - 110.75 mW
     - 120.35 mW
   * - routing, DRC, LVS
     - 0 violations, 0 markers, passed
     - the same
     - the same

Equivalence
-----------

The equivalence checker proved revision B's golden netlist equal to the
patched RTL, and the routed netlist of each revision B equal to both the
golden netlist and the patched RTL (``make revb-own-checks``, run 15). The
same job found the base's unpatched synthesized netlist different from the
patched RTL, as it must. Sign-off's equiv check proved each revision B's
routed netlist equal to the golden netlist. Sign-off's rtl check, which
compares the routed netlist with the patched RTL, passes for each with a
note. 144 of its 44,566 compare points rest on 64 random runs of 20,000
cycles rather than on a proof. They are registers of the coring lookup's
scaled products and thresholds and of the level-0 reduce's vertical sums,
the same kinds as the 141 points of the released revisions (review item
G3), and none lies in the settings unit. Those points are among those that
the equivalence checker proved.

For the released revisions the checker proved the base's synthesized, placed
and routed netlists equal to the RTL, and the routed netlists of the ECO
revision and of the 150 MHz grade equal to both the RTL and the base's routed
netlist (``make own-checks``, ``eco-own-checks``, ``grade150-own-checks``).

Mutants
-------

Each revision's sign-off draws its mutants, and a clean rebuild can draw
again. In run 16 the three revision B configurations drew the same 30
general and 20 control mutants as the released revisions in run 13. All
general ones and 18 control ones were caught. The survivors are control
mutants that change logic whose value the schedule never lets differ, so no
input sequence tells them apart (run 5).

.. list-table::
   :header-rows: 1

   * - mutant
     - why no input sequence reaches it
     - outcome
   * - bnr_detail1: feed_start inverted as the load condition of feed_first
       (97)
     - the registers then copy the window descriptor in every cycle but the
       start, and the descriptor is held for the whole window
     - survived in every revision (runs 9 to 13 and 16)
   * - bnr_expand1: frame_tick stuck at 1 in the load of request_valid (102)
     - request_active and the pair select change only at frame starts, so
       loading in every cycle gives the same value
     - survived in every revision (runs 9 to 13 and 16)
   * - bnr_detail1: feed_active stuck at 1 in sample_first (108)
     - the bilateral gates its boundary pulse with the sample's valid bit, so
       the pulse never leaves the unit while no sample flows
     - proved equivalent in every revision in runs 13 and 16; a survivor of
       the ECO revision in a clean make signoff of release 1.0 (review item
       G4)
