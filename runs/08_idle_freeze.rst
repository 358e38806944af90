Run 8: idle cycles freeze the schedule
======================================

The second reading of the plan (V1 in the review table) showed that the block
had no useful answer to a read DMA that pauses. The specification required
in_valid at 1 from in_sos to in_eos and dropped any stripe whose in_sos came
off a period boundary, so a gap of 20 cycles between two stripes lost the
second stripe. The RTL now stops the whole schedule at the edge after an idle
sample, through one clock gate in front of everything but the port
registers, the hold count and the settings unit, and waits up to 128 idle
samples after a stripe's last quad before the last stripe drains
(commit 1c54afd). Gap-free streams see no change, and the latency stays
10W + 81 cycles.

The first layout of the new RTL met setup at 7.575 ns, but a partial
sign-off run failed electrical on the scan enable tree:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 391 s
     fail slew/func/slow_1p08V_125C: 11 pins over; worst
       u_settings.bilateral_gate.gate_cell/SCE 2.786 ns (at most 2.507)

Case analysis holds scan_en at a constant in both modes, so its net carries
no slew in the flow's timer and repair_design never looked at it; run 7
passed only by the luck of placement. The clock tree and global route stages
now repair with the case analysis on scan_en and scan_mode lifted and read the
constraints again (commit f8bd28c), and electrical passed with 19 of 19
items.

A review of the change by a reader with no part in it (X1 to X8 in the review
table) found that a ring reset during a stall or a hold could not cancel the
settings copies, because the handshake had frozen with the schedule. The
settings unit moved to the free clock (commit 246530d), and run ring_reset
gained both cases; on the old clocking it fails with the black levels taken
from the cleared shadow. The whole sign-off below ran from a clean checkout of
commit e7dde98.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7 (2ee357c)
     - run 8 (e7dde98)
   * - synthesized cells
     - 55,204
     - 55,309
   * - final cells, cell area (um2)
     - 66,756, 1,356,687
     - 66,840, 1,359,470
   * - flow setup slack at 7.575 ns (7.30 ns)
     - (+0.445)
     - +0.657 (+0.390)
   * - global route over the adjusted capacity
     - 469 tracks
     - 117 tracks
   * - core_clk skew, port registers off the mean
     - 0.224, 0.103 ns
     - 0.212, 0.078 ns
   * - workload figures
     - 1.0000 quads a cycle, slack 431
     - 0.9946 quads a cycle, slack 303

The workload's throughput figure counts every cycle from the first to the
last output quad. Its input is gap-free, but the 128 cycles of hold after its
last stripe fall inside that window, which costs 0.54% over three stripes of
32 rows and about 0.01% over a frame. The slack drops by the same 128 cycles,
to 2W - 185 at W = 244.

Slack from the sign-off command on the routed base, extracted parasitics, 5%
derates:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - +0.613
     - +0.113
   * - func
     - typical
     - +2.382
     - +0.091
   * - func
     - fast
     - +3.044
     - +0.043
   * - shift
     - slow
     - +5.775
     - +0.113
   * - shift
     - fast
     - +6.378
     - +0.043

The worst shift path is the feed-through from ring_rst_n to ring_busy, which
the scan bypass of the ring's reset synchroniser makes combinational in shift
mode: 16 ns of input budget and 16 ns of output budget leave 5.8 ns of the
40 ns cycle.

The whole run with --record passed 29 checks, among them drc (main and extra
rules, 4,932 s), lvs (1,218 s), gatesim, mutants, coverage, power (107.0 mW)
and ir. It failed record alone, because the pending row bnr:record, which the
run read at its start, no longer had anything under it:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
     fail pending/*: nothing fails under the pending row bnr:record: remove the row
     note: 19 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=55152 die_area_um2=3.5523e+06 core_area_um2=3.4687e+06
            cell_area_um2=1.3595e+06 power_mw=106.96 setup_slack_ns=0.61269
            hold_slack_ns=0.043194 frame_rate_fps=105.04

The record was committed and the row removed (commit 895a19d).
The whole sign-off then ran again from the same build at commit 895a19d,
which differs from e7dde98 only in the record, the emptied pending list, the
model's stream timing and documents, and compared its figures with the
record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5129 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bnr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Coverage reached 100% of lines and 99.8% of branches, the static drop 0.20%
(2.4 mV) on VDD, and power 107.0 mW, of which 21.6 mW is the clock tree.

The outline grew by 0.3% with the new netlist (die 3,552,276 um2 against
3,541,872), since the floorplan derives it from the synthesized cell area at
53%. Two control mutants survive, the feed_start and frame_tick mutants that
run 5 explains; the check proved the feed_active mutant of run 5's earlier
draw equivalent, and did not draw run 5's bnr_window mutant this time. The
upper clamp of E2 + B1, which no run reached in run 5, is now covered by the
stall run's full-scale edges, so the only uncovered branch left is the scan
bypass of the reset synchroniser.
