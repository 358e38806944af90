Run 24: revision R signed off and recorded
==========================================

From a clean checkout of commit 9c4cfa7, with an empty build folder,
``make retain-own-checks retain-cases NUM_THREADS=8`` rebuilt the base, revision
B's base database and revision R's round (final DEF sha256 e3a5cb4e, the same
as in the working build) and passed revision R's own checks: the comparison
with the released base and its failure on a broken copy, the golden netlist's
proof (36 s), the routed netlist against the golden netlist (3 s) and the
patched RTL (36 s), the scan flush (6,279 shifts, 0 mismatches), the reset
check on the patched RTL and on the routed netlist, and the floorplan check.
``signoff run signoff/bnr_retain.toml --record`` then ended in SIGNOFF PASS in
45 minutes, 40 of them in the DRC deck with its extra rules, and wrote its 19
figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS bnr_retain: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: period_ns=7.575 setup_slack_ns=0.34633 hold_slack_ns=0.060259 power_mw=109.49
     cell_area_um2=1.3912e+06 synth_cells=57028 bench_latency_slack_cycles=302 frame_rate_fps=105.61

The first attempt of this run, from commit d018389, failed the parasitics
check: 687 of 69,641 loaded nets had no or partial parasitics. The round had
created its cells with plain brackets in their names (``u_coring.plane[1].
late_base[0]$_DFF_P_``), while the base database holds escaped ones
(``u_coring.out_quad\[12\]$_DFF_PP0_``). The round's own extraction and timing
ran in the same database and saw nothing, but sign-off joins the SPEF written
from the DEF to the netlist by name, and a plain bracket reads as a bus index,
so the new cells' pins were not found. The round now names its cells as the
base does; the layout, timing and counts are unchanged, and the check passes.

.. list-table:: Worst path of each mode and corner
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - slack (ns)
     - path
   * - setup, func, slow
     - +0.346
     - u_coring.plane[2].late_retain[2] to u_coring.out_quad[31] (retain stage)
   * - setup, func, typical
     - +3.164
     - the same path
   * - setup, func, fast
     - +3.775
     - in_quad[32] to u_input.q_quad[32]
   * - hold, func, slow
     - +0.132
     - u_level0.row_write_data[104] to level-0 macro 8 A_DIN[8]
   * - hold, func, typical
     - +0.093
     - the same path
   * - hold, func, fast
     - +0.060
     - u_level0.g_macro[7].u_macro.address[1] to level-0 macro 7 A_ADDR[1]
   * - output setup, func, slow
     - +1.155
     - u_coring.out_eol to out_eol
   * - setup, shift, slow
     - +5.775 (output), +19.713
     - ring_rst_n to ring_busy; scan_in[0] to a scan input
   * - hold, shift, fast
     - +0.060
     - the same SRAM address input as in func

The worst setup end is the retain stage, launched by the schedule clock into
the free-clock output registers, as round 1 predicted (+0.275 ns on its own
extraction, run 23). Every hold figure is revision B's SRAM input paths; no
new path comes near. Clock slew at the register pins is at most 95.3 ps at the
typical corner (limit 150), at a new flop, and the port registers lie within
0.063 ns of their clock's mean. The frozen check found no change of ports,
pins, pin order, outline and placement beyond the eight removed cells that its
exceptions list, and 262 clock-tree changes, the 233 new flops and 29 new leaf
cells that they list. The equiv check proved the routed netlist equal to the
golden netlist. The rtl check leaves 152 of 45,265 compare points to random
runs, among them the output registers behind the retain stage's product
(``u_coring.out_quad``), which the equivalence checker proved (run 23).

.. list-table:: Sign-off figures against revision B of the base (run 16)
   :header-rows: 1

   * - figure
     - bnr_retain
     - bnr_b
   * - setup slack, func, slow (ns)
     - +0.346
     - +0.613
   * - hold slack, fast (ns)
     - +0.060
     - +0.043
   * - cell area (um2)
     - 1,391,200
     - 1,359,503
   * - power on the workload (mW)
     - 109.49
     - 106.96
   * - static IR drop, VDD
     - 0.200% (2.40 mV)
     - 0.20% (2.41 mV)
   * - latency slack, W = 244 (cycles)
     - 302
     - 303
   * - frame rate (fps)
     - 105.61
     - 105.61

Sign-off counts 54,297 cells, buffers and ties aside (at most 96,000), and
57,028 in the golden netlist. Coverage and mutants were drawn as for revision B: 100% of lines and 99.8% of
branches, 30 of 30 general mutants and 18 of 20 control ones caught, with 97
and 102 surviving as in every revision and 99 set aside by rule. The gate-level
runs passed on the golden netlist and on the routed netlist from three random
starts and from all ones. DRC found 0 markers with the main and extra rules,
and LVS passed.

Not checked by this run: the DRC deck's density rules (as for every
revision), and hand-off views, which ``make handoff-retain`` wrote and read back
(setup +0.275 ns, hold +0.140 ns slow and +0.063 ns fast at the round's
extraction).
