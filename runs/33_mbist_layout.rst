Run 33: revision T from RTL to GDS, with its own checks
=======================================================

Revision T's RTL (``flow/mbist/rtl.patch`` on the low-power RTL) adds the
memory self-test: a control beside the spine's schedule, a March C-
sequencer in each channel, a compare stage and sticky flag at each macro,
selects in front of the macros' pin registers and a test term in the
schedule gate and in the level-0 and coarse capture and write-data gates.
Synthesis at 7.30 ns gave 56,135 cells and 14,095 registers, 3,051 cells and
188 registers more than bnr_lp's, with 81 clock gates (three for the
sequencers). In the frozen floorplan the netlist starts at 54.5% (bnr_lp
52.8%), and the floorplan check holds it to that band. The flow ran to GDS in
one pass on bnr_lp's stage scripts, about six minutes on eight threads.

.. code-block:: text

   outline: core 2352.96 x 1474.20 um (1.596:1), starting utilisation 54.5%
   pin mbist_done 1495.20 um, mbist_fail 1496.16 um, mbist_start 1497.12 um (south edge, Metal2)
   spare cells: 72 groups, 576 cells, 0.88% of 65513 instances
   scan chain 0: core_clk, 1787 flops ... scan chain 7: ring_clk, 1655 flops
   clock gate placement: 81 gates at their centroids
   global route: 2192 tracks over the adjusted capacity (Metal2 1208, Metal3 732, Metal4 76, Metal5 176)
   detailed route: 0 violations, 0 antenna violations
   power recovery: 1064 cells changed or moved, 2335 nets to route again
   electrical eco: 79 cells added, changed or moved, 142 nets to route again
   floorplan check: all targets held in build/mbist/final/bnr.def

The placement was judged at placement and global route before the tree was
built: placed timing +0.474 ns with ideal clocks and the global-route trial
+0.626 ns, with 2,054 tracks over the adjusted capacity against bnr_lp's
1,825 (Metal2 1,348 against 1,455, Metal3 496 against 209). Where the
extra Metal3 demand lies was not traced. The gaps of rows 2 and 3 did not
fill further, since 628 nets
cross them against bnr_lp's 681, four of them from the test (``make
mbist-crossings``: the launch, the north channel's busy and fail bits, and
the spine sequencer's write bit to the row write-data registers placed
north).

The first sign-off timing groups on the routed layout failed one check.
Power recovery's reroute had sent the read capture of level-0 macro 2, bit
2, from the north channel around the west gap of rows 2 and 3 on Metal5 to
the east gap and back, 445 fF against the flop's 300 fF limit and a slew of
2.90 ns at five pins. The router's estimate had not seen it, because the
detour exists only in the detailed wires. The fix is an ECO stage on the
routed database, ``flow/mbist/electrical_eco.tcl``: it extracts the wires as
sign-off does, buffers the nets over a slew or capacitance limit with 10%
margin, mends hold, and routes the changed nets again. It added or moved 79
cells, and the electrical check then passed 19 of 19 items.

.. code-block:: text

   max capacitance (before the ECO, slow corner)
   u_level0.g_macro[2].u_macro.read_capture[2]$_DFF_P_/Q    0.30    0.44   -0.14 (VIOLATED)
   max slew
   _081782_/A                              2.51    2.83   -0.32 (VIOLATED)

.. list-table:: Timing at 7.30 ns, slow corner for setup, ns
   :header-rows: 1

   * - stage
     - setup WNS
     - hold slow
     - hold fast
     - cells
   * - clock tree (estimate)
     - +1.188
     - +0.051
     - +0.034
     - 68,083
   * - global route (estimate)
     - +1.129
     - +0.120
     - +0.044
     - 69,457
   * - routed, extracted as sign-off
     - +0.517
     - +0.060
     - +0.010
     - 69,457
   * - power recovery
     - +0.123
     - +0.141
     - +0.037
     - 69,551
   * - electrical ECO
     - +0.123
     - +0.142
     - +0.037
     - 69,592
   * - sign-off's slack check
     - +0.209
     - n/a
     - +0.035
     - n/a

Own checks on this layout all passed. The synthesized, placed and routed
netlists are equal to revision T's RTL (``make equivalence-mbist``, 9, 14
and 24 s). The four-state reset check passes on the RTL and on the routed
netlist with mbist_done and mbist_fail known after each reset, and fails on
a copy of the RTL without mbist_done's reset (``make
mbist-reset-check-broken``). The SRAM model equals the kit's on 3,992 random
accesses and flags each fault class, and its check fails on a copy without
write-through. The unload check runs the test on the routed netlist with a
stuck-at fault in macro 4 and an address fault in macro 14: each time
mbist_done rises after 5,129 cycles with mbist_fail at 1, and the scan
unload finds only that macro's flag set. With the places of flags 4 and 5
swapped it fails, as it must.

.. code-block:: text

   mbist unload: mbist_done after 5129 cycles, mbist_fail 1, fault in macro 4
   mbist unload: flags of macros 15 to 0: 0000000000010000
   mbist unload: mbist_done after 5129 cycles, mbist_fail 1, fault in macro 14
   mbist unload: flags of macros 15 to 0: 0100000000000000

The hand-off views read back clean. L, the mean clock arrival at the
core_clk registers on the slow view, is 2.451 ns, and 2.433 ns at the 105
stream port registers, 0.21 ns above bnr_lp's 2.244 and 2.225 ns, with 8
to 15 cells from the port to a sink against bnr_lp's 9 to 16; the cause of
the rise was not traced. A stream
input's setup arc is at most 0.325 ns against 1.722 ns, and a stream
output's clock-to-output arc at most 1.701 ns against 6.224 ns for that L.

Not done in this run: power (run 34), and the test's window on the routed
netlist in the gate-level bench (sign-off's gatesim, run 34).
