Run 29: power of bnr_retain_eco by window, group and register group
===================================================================

The released power figures average the workload's whole run, and about a
quarter of that run is the ring load before the stream, so they understate the
108 fps sensor mode. Before any change for the low-power derivative we
measured release 1.5's ``bnr_retain_eco`` layout (revision R's final DEF,
e3a5cb4e) on two windows with sign-off's power check, typical corner, mode
func, activity from the workload run on the routed netlist: the streaming
window from the first input quad to the last output quad (66.57 to 256.90 us,
``signoff/power_streaming.toml``), and the idle window from reset to the first
input quad (0 to 66.57 us, ``signoff/power_idle.toml``). ``make
retain-eco-power-windows`` runs both with ``--only power``, and ``make
lp-power-breakdown`` splits sign-off's instance table
(``flow/lp/power_breakdown.py``): flops by their hierarchical names, gates to
the register group whose fan-in reaches them first, clock buffers and gates by
tracing the clock ports.

.. list-table:: bnr_retain_eco by class, mW
   :header-rows: 1

   * - class
     - streaming
     - idle
   * - clock network
     - 22.79
     - 23.60
   * - flops (13,907)
     - 73.52
     - 64.79
   * - combinational
     - 18.45
     - 0.10
   * - macros
     - 12.85
     - 0.00
   * - total
     - 127.61
     - 88.50

The whole run reads 113.26 mW (run 27). While idle the schedule clock runs,
because ``advance`` is 1 once the block has drained, so every flop behind it is
clocked with no data: 88.5 mW for almost nothing. While streaming a flop costs
5.2 uW on average and the clock network 1.64 uW more for each flop it serves.

.. list-table:: Streaming power of the largest units and register groups, mW
   :header-rows: 1

   * - unit or group
     - flops
     - flops' power
     - logic
   * - coarse window (``u_coarse.u_window``)
     - 2,455
     - 18.08
     - 3.05
   * - bilateral
     - 1,265
     - 10.85
     - 6.26
   * - coarse bank
     - 1,848
     - 11.39
     - 2.17
   * - coring
     - 1,663
     - 11.44
     - 1.85
   * - level 0 with its capture flops and reduce
     - 2,020
     - 13.44
     - 2.46
   * - G1 delay line in the window
     - 576
     - 4.84
     -
   * - write buffer entries (data)
     - 768
     - 4.65
     -
   * - level-0 read capture
     - 576
     - 3.54
     -
   * - coring E1 and G0 lines
     - 672
     - 5.09
     -

Load fractions
--------------

``make lp-load-fractions`` binds ``flow/lp/load_probe.sv`` into revision R's
RTL and counts, in the workload run, the advancing cycles of a running
schedule (26,107) in which each candidate group loads, from its load
condition in revision R's RTL. The saving of a group is estimated as its flops
times the fraction of those cycles in which it holds, times 6 uW for the flop
and 1.64 uW for the clock network below its gate.

.. list-table:: Candidate groups, load fraction and estimated saving while streaming
   :header-rows: 1

   * - group
     - flops
     - load fraction
     - estimate, mW
   * - level-0 read capture (12 x 48), after a read
     - 576
     - 0.220
     - 3.43
   * - level-0 row write data (4 x 48)
     - 192
     - 0.224
     - 1.14
   * - coarse write buffer entries (16 x 56)
     - 896
     - 0.122
     - 6.01
   * - coarse read capture (4 x 48)
     - 192
     - 0.417
     - 0.86
   * - coarse hit data and hit data late (8 x 48)
     - 384
     - 0.000
     - 2.94
   * - coarse write data (4 x 48)
     - 192
     - 0.126
     - 1.28
   * - window lanes (5 x 48)
     - 240
     - 0.168
     - 1.53
   * - window tails, frame requests, request descriptor
     - 171
     - 0.250, 0.250, 0.002
     - 1.03
   * - detail G2 holds, tail, source planes A and B
     - 324
     - 0.077, 0.112, 0.105, 0.105
     - 2.24
   * - expand lanes, vertical sums, frame requests
     - 452
     - 0.168, 0.250, 0.250
     - 2.71
   * - total
     - 3,619
     -
     - 23.2

The coarse hit registers never load in the workload, since no read met a
buffered write there; the bench's other runs reach them. The estimate puts
streaming power near 104 mW. Idle, the schedule clock pulsed in 9,104 cycles
of the idle window; stopping it should leave the free-clock flops, the ring
load and the clock root, which we estimated at under 10 mW.

Not levers
----------

The macro enables are already minimal: a level-0 macro is enabled only for
its write, reduce or output role, a coarse macro only for a read that misses
its buffer or a commit, so the macros' 12.85 mW stays. The shadow chain is
already behind its gate (2.15 mW while the ring loads, 0.01 mW while
streaming). The bilateral, the G1 delay line, the D1 history and the coring
lines load in every advancing cycle while streaming, so a clock gate cannot
save on them, and no datapath toggles on cycles whose result is unused in the
breakdown, so no operand isolation was added.

What was not measured
---------------------

The load fractions come from the workload run alone, which has no stalls.
Glitch power is not counted by the power check.
