Run 30: the low-power derivative from RTL to GDS
================================================

The low-power RTL (``flow/lp/rtl.patch`` on revision R's) stops the schedule
clock while the block is idle and puts 73 clock gates on the register groups
of run 29, each on core_clk with advance AND the group's load condition as
its enable. The locked bench passed every run on it (sign-off's bench group,
16 of 16 items, with the same figures as revision R: one quad a cycle,
latency slack 302 cycles), with coverage and mutants as sign-off runs them:
100% of lines, 30 of 30 mutants and 19 of 20 control mutants caught (commit
e6ff45b). The load probe gives the same fractions on both RTLs, and the
schedule clock pulsed once in the idle window against 9,104 times in
revision R.

Synthesis at 7.30 ns gave 53,084 cells and 13,907 registers, 8,108 um2 less
than the base's synthesis, with 78 clock gates. In the frozen floorplan the
netlist starts at 52.8% (revision R's would start at 54.1%), and the
floorplan check holds it to that band. The flow then ran through to GDS in
one pass (``make lp``, about three minutes on eight threads from the clock
tree on).

.. code-block:: text

   outline: core 2352.96 x 1474.20 um (1.596:1), starting utilisation 52.8%
   spare cells: 72 groups, nearest neighbours at least 158 um apart
   spare cells: 72 groups, 576 cells, 0.93% of 62072 instances
   scan chain 0: core_clk, 1760 flops ... scan chain 7: ring_clk, 1655 flops
   floorplan check: all targets held in build/lp/layout/6_detailed_place.def
   clock gate placement: 78 gates at their centroids
   global route: 1626 tracks over the adjusted capacity (Metal2 1346, Metal3 167, Metal4 59, Metal5 54)
   detailed route: 0 violations, 0 antenna violations
   power recovery: before setup_wns 0.287 ... hold_func_fast 0.022
   power recovery: after setup_wns 0.145 ... hold_func_fast 0.039
   power recovery: 1224 cells changed or moved, 2699 nets to route again

Placement and global route decided the run. Placed timing read +0.750 ns at
7.30 ns with ideal clocks and the global-route trial +0.574 ns, far above the
retention line's margins, since this netlist was synthesized and placed for
7.30 ns from the start. After the tree the router's estimate read +1.160 ns
and after global routing +0.688 ns; on the wires as sign-off extracts them
the routed database read +0.287 ns. Power recovery then sized down 1,224
cells where setup kept +0.05 ns, which saved 3,170 um2 (0.2% of the cell
area), and left setup at +0.145 ns with hold at +0.127 ns slow and +0.039 ns
fast on the same wires. Hold was repaired to 0 without a margin, and the
fast corner's worst end, an SRAM input, kept 39 ps over it.

.. list-table:: Timing at 7.30 ns, slow corner for setup, ns
   :header-rows: 1

   * - stage
     - setup WNS
     - hold slow
     - hold fast
     - cells
   * - clock tree (estimate)
     - +1.160
     - +0.065
     - +0.017
     - 64,696
   * - global route (estimate)
     - +0.688
     - +0.135
     - +0.046
     - 66,346
   * - routed, sign-off's extraction
     - +0.287
     - +0.041
     - +0.022
     - 66,348
   * - after power recovery, sign-off's extraction
     - +0.145
     - +0.127
     - +0.039
     - 66,405

Clock tree
----------

The gated branches each get a tree of their own below their gate, so the
tree has more buffers and wire than bnr_retain_eco's, but most of it stops
with its gate. ``make lp-clock-tree-report`` on both final layouts:

.. list-table:: core_clk tree
   :header-rows: 1

   * - figure
     - bnr_retain_eco
     - bnr_lp
   * - buffers and inverters
     - 2,010
     - 2,336
   * - clock gates
     - 4
     - 77
   * - cells from the port to a sink
     - 11 to 19
     - 9 to 16
   * - routed clock wire
     - 252 mm
     - 339 mm
   * - clock network power, streaming
     - 22.79 mW
     - 19.75 mW
   * - clock network power, idle
     - 23.60 mW
     - 3.99 mW

The mean clock arrival at the registers at the slow corner is 2.186 ns, and
2.169 ns at the 107 stream port registers (``make clock-report`` on the final
layout), 41 ps under bnr_retain_eco's L of 2.210 ns.

Correction after release 1.6: these figures come from the router's own
extraction, which takes a tenth of the vias' resistance (61.6 ps of the
difference), and the 107 registers include the two flops of the core reset
synchroniser, which sign-off leaves out as a path-delay exception (1.9 ps).
On the views, as sign-off extracts, L over the core_clk registers is 2.244
ns and 2.225 ns at the 105 stream port registers; compared like for like,
bnr_retain_eco's are 2.210 and 2.246 ns. The integration notes define L as
the first of these.

Power
-----

Sign-off's power check on this layout read 107.79 mW while streaming, 7.74
mW while idle and 78.17 mW over the whole run. Against the estimate of run
29 (23.2 mW) the streaming power fell by 19.8 mW: the flops gave 14.6 mW
(18.2 estimated) and the clock network 3.0 mW (5.0 estimated), because each
gated group's branch has buffers of its own, and a gated flop still draws
about 1.2 uW from its data pin and leakage. The combinational logic gave 2.1
mW that the estimate did not count. The figures of the signed-off layout are
in run 31.

What was not done
-----------------

Power was not measured at placement or global route. Sign-off's power check
needs the routed layout, and the flow from the clock tree to GDS took three
minutes, so the layout's power was judged on the routed database against
run 29's estimate, and timing at placement and global route as usual.

The level-0 reduce (797 flops with its taps and live delay) and the level-2
reduce (410) work on half of the rows and windows and were left ungated,
since the streaming figure met its limit without them and their state across
rows would need its own proof. The clock leaves stay on sg13g2_buf_4 as in
the base; smaller leaves would save about 3 mW but move L.
