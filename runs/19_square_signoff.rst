Run 19: the square derivative routed and signed off
===================================================

From the floorplan of run 18, the square went through the shared stages of
the base: scan swap, power grid, placement, scan stitching, the clock trees
with repair at both corners, global and detailed routing with antenna repair,
fill and extraction. One step of its own comes before the clock tree stage's
repair (review item S3): every combinational cell between the coarse bank's
read-data registers and expand's lane registers, and every buffer of the
capture_hit trees, whose output slew at the slow corner was over 0.5 ns took
a stronger size up to 4x or a 4x buffer. Of 1,714 cells in those cones, 52
were sized up and 112 buffered. On the flow's own extraction the lane
registers' worst path went from +1.51 to +1.90 ns, and the block's setup
slack from +1.262 to +1.187 ns, on another path.

The whole flow from synthesis to the GDS takes about two minutes on eight
threads, and two builds gave the same final DEF (SHA-256 8b1a2aaa...). The
global route left 50 tracks over the adjusted capacity, which detailed
routing absorbed:

.. code-block:: text

   global route: 50 tracks over the adjusted capacity (Metal2 28, Metal3 15, Metal4 2, Metal5 5)
   detailed route: 0 violations, 0 antenna violations
   7.30    func_slow       1.187      0.000     0.095      0.000
   7.30    func_fast       3.054      0.000     0.038      0.000
   cells 66081, cell area 1358318 um2, utilisation 58.3% of the core less the macros, 72.0% with them

Sign-off
--------

From a clean checkout of commit 62af77f, ``make square square-own-checks
released-hashes`` built the square, passed its own checks and rebuilt the
released DEFs with their hashes, and ``signoff run signoff/bnr_square.toml
--record`` ended in SIGNOFF PASS and wrote 19 figures to
``runs/signoff.csv``. The whole run took 40 minutes on 15 cores, 35 of them
in DRC with the kit's extra rules.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 110 s
   PASS  rtl          7 of 7 items passed, 462 s
           note: not a full proof: 145 of 44566 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 465 s
   PASS  mutants      2 of 2 items passed, 485 s
   PASS  lvs          10 of 10 items passed, 589 s
   PASS  drc          3 of 3 items passed, 2078 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS bnr_square: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Worst path of each kind, mode and corner (slack in ns)
   :header-rows: 1

   * - check
     - mode, corner
     - slack
     - path
   * - setup
     - func, slow
     - +1.197
     - u_input.g0_valid to u_level0.row_write_data[55]/D, the write-data load
       enable through its buffer tree
   * - recovery
     - func, slow
     - +1.193
     - core reset synchroniser to u_level0.grid_slot[2]/RESET_B
   * - output setup
     - func, slow
     - +1.885
     - u_coring.out_sos to out_sos
   * - setup
     - func, typical and fast
     - +3.099, +3.508
     - in_quad[35] to u_input.q_quad[35]/D
   * - hold
     - func, slow
     - +0.135
     - u_coarse.u_bank.g_macro[2].memory_write_data[1] to the macro's
       A_DIN[1]
   * - hold
     - func, typical
     - +0.101
     - the same macro's A_DIN[16]
   * - hold
     - func, fast
     - +0.066
     - u_coarse.u_bank.g_macro[1].memory_write_data[40] to the macro's
       A_DIN[40]
   * - removal
     - func, slow, typical, fast
     - +0.324, +0.198, +0.126
     - ring_rst_n to u_ring.reset_sync.first_stage/RESET_B
   * - output setup
     - shift, slow
     - +5.935
     - ring_rst_n to ring_busy through the scan bypass
   * - setup
     - shift, slow
     - +19.636
     - ring_rst_n to the shadow chain's clock gate
   * - hold
     - shift, slow and fast
     - +0.135, +0.066
     - the SRAM data inputs above

Hold at the flops alone, read on sign-off's extracted wires, is +0.364 ns at
the slow corner and +0.131 ns at the fast one, both on the ring's shadow
chain (u_ring.shadow[219] to the scan input of u_ring.shadow[87]). Among the
data paths at 7.30 ns the bilateral's D1 feed and the level-0 reduce, the
worst at placement, end above +1.2 ns, and expand's lane registers keep the
+1.90 ns above.

.. list-table:: Figures of the square against revision B at the same clock
   :header-rows: 1

   * - figure
     - bnr_eco_b, 7.30 ns (run 16)
     - bnr_square, 7.30 ns (run 19)
   * - setup slack, slow
     - +0.339 ns
     - +1.193 ns
   * - hold slack, slow and fast
     - +0.225, +0.102 ns
     - +0.135, +0.066 ns
   * - setup uncertainty
     - 0.227 ns (the base's)
     - 0.219 ns (3% of 7.30 ns)
   * - die
     - 3,552,276 um2, 1.6:1
     - 3,541,999 um2, 1.001:1
   * - cell area at sign-off
     - 1,366,300 um2
     - 1,358,320 um2
   * - wire length
     - 4,791,270 um
     - 4,096,320 um
   * - static drop on VDD, VSS
     - 0.21%, not recorded
     - 0.23% (2.71 mV), 0.17% (2.01 mV)
   * - power on the workload
     - 110.75 mW
     - 108.41 mW
   * - port registers from their mean, core_clk, slow
     - 0.067 ns
     - 0.114 ns
   * - DRC, LVS
     - 0 markers, passed
     - 0 markers with the extra rules, passed

Equivalence and own checks
--------------------------

The equivalence checker proved the synthesized, placed and routed netlists
equal to the patched RTL (``make equivalence-square``), in 9, 10 and 20 s on
four threads. Sign-off's equiv check proved the routed netlist equal to the
synthesized one, and its rtl check passed with 145 of 44,566 compare points
on random runs, the coring lookup's scaled products as in every revision.
The scan flush passed through all eight chains of the routed netlist
(6,186 shifts, 0 mismatches; seven chains of 1,719 or 1,720 flops on
core_clk and one of 1,639 on ring_clk), the four-state reset check passed on
the patched RTL and on the routed netlist (14,289 core cycles, 0 errors),
and the floorplan check held the final DEF to the square's figures. The
mutant draw was that of revision B: 30 of 30 general and 18 of 20 control
mutants caught, with 97 and 102 surviving as before. The hand-off views read
back with setup +1.129 ns and hold +0.146 and +0.072 ns at the slow and fast
corners.

Unchecked
---------

The bnr_eco_b column comes from run 16's rows in ``runs/signoff.csv`` and
its record, not from a reading of this run. The square's layout was built at
one seed of the placer.
