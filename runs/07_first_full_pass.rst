Run 7: first full pass to the GDS and the first whole sign-off
==============================================================

The flow ran from a clean checkout of commit 2ee357c (RTL of f613287) to the
routed, streamed GDS in five minutes on eight threads: clock trees with
clusters of eight, the port budgets read again after the tree, repair at the
slow and fast corners together, global route, antenna repair, fill, detailed
routing and the stream merged with the kit's cell and SRAM layouts. The whole
sign-off command then ran on it in modes func and shift at the slow, typical
and fast corners.

.. code-block:: text

   detailed route: 0 violations, 0 antenna violations
   global route: 469 tracks over the adjusted capacity, all gcells with free tracks
   final cells 66,756, cell area 1,356,687 um2, 58.4% of the core less the macros
   die 2372.16 x 1493.10 um, core 2352.00 x 1470.42 um

Slack from the sign-off command, extracted parasitics, 5% derates:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - +0.668
     - +0.113
   * - func
     - typical
     - +3.186
     - +0.091
   * - func
     - fast
     - +3.680
     - +0.060
   * - shift
     - slow
     - +18.682
     - +0.113
   * - shift
     - fast
     - +21.221
     - +0.060

At 7.30 ns the flow's own report of the routed base gives +0.445 ns of setup
slack at slow, so the 137 MHz target needs no ECO change for setup on this
database; the ECO rounds start from that margin.

Clock report of the routed base (flow/report_clocks.tcl), slow corner:

.. code-block:: text

   core_clk  12,027 registers  insertion 1.712 to 1.936 ns  skew 0.224 ns
   ring_clk   1,639 registers  insertion 1.658 to 1.778 ns  skew 0.120 ns
   port registers within 0.103 ns (core_clk) and 0.046 ns (ring_clk) of the mean
   macros clocked 0.533 to 0.837 ns ahead of the flops capturing their read data

Every check of the whole run passed but record: lock, design, size, bench,
coverage (99.8% of lines, 99.5% of branches), mutants, gatesim (synthesized
and final netlists from three random starts and all ones), structure,
crossings, equiv, rtl, placement, macros, grid, antenna, routing,
parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions, power (105.5 mW on the workload), ir (static drop 0.17%), drc
(the kit's main and extra rules, 6,147 s) and lvs (1,469 s), and goals. Those
with an open row in signoff/pending printed FAIL only because nothing failed
under that row any more; the rows are removed. Record needs runs/signoff.csv
from a run made with --record, which this one was not, so the whole run is
not yet a SIGNOFF PASS. The rtl check rests 145 of 44,541 compare points (the
noise lookups' rounded products) on 20,000 random cycles, as the check allows.
The own checks passed on the final netlist: the scan flush through all eight
chains, the four-state reset check and the equivalence of the routed netlist
with the RTL (33 s).

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6147 s
           fail pending/*: nothing fails under the pending row bnr:drc: remove the row
   FAIL  lvs          10 of 11 items passed, 1469 s
           fail pending/*: nothing fails under the pending row bnr:lvs: remove the row
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bnr: run once with --record, and commit it
   figures: synth_cells=55188 die_area_um2=3.5419e+06 core_area_um2=3.4584e+06
            cell_area_um2=1.3567e+06 power_mw=105.5 setup_slack_ns=0.66752 hold_slack_ns=0.05971

A separate ``--only drc`` run on a GDS streamed from the same final DEF
(equal SHA-256) had also found no marker.

The global route ends 469 tracks over the adjusted capacity (Metal2 335,
Metal3 98, Metal4 2, Metal5 34) with free tracks on every edge, and detailed
routing finishes clean. Most of the Metal2 excess sits in the west gap
between rows 2 and 3, which keeps 65% of its Metal2 back for cell pins though
it holds no cells; a trial with the Metal2 adjustment lowered inside the gaps
gave 239 tracks. The flow keeps the adjustments as they are for this pass.
