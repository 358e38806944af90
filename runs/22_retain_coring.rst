Run 22: revision R's coring alone and its golden netlist
========================================================

The patched coring (``bnr_coring`` with its four lookups, NOISE_SEGMENTS = 8)
was synthesized alone at the slow corner at 7.575 ns, with the flow's wire
estimate, by ``make retain-coring-depth``. The reports count the levels of the
worst paths of the two stages that the retain stage splits: the threshold
stage, from the threshold, magnitude, sign, line and retain-line registers to
the retain stage's registers, and the retain stage, from those registers to
the output registers on the free clock. Slacks are the synthesis tool's timing
before any repair, with ideal clocks.

The schedule clock reaches the coring's flops about 0.3 ns after the free
clock reaches the output registers in revision B's layout, so the retain
stage launches late. The constraints of the coring alone first ignored that,
then gave it as 0.3 ns of latency, and finally as 3.0 ns: the 0.3 ns and
2.7 ns that the first trials of round 1 (run 23) lost on that stage to the
wires of cells placed into a finished layout. With that budget synthesis
builds the retain stage's product and adder for speed and not for area.

.. list-table:: The two stages of the coring alone, 7.575 ns, slow corner
   :header-rows: 1

   * - constraints
     - threshold stage
     - retain stage
     - coring cells
   * - one clock
     - +2.281 ns, 22 levels
     - +0.728 ns, 26 levels
     - 9,115
   * - schedule clock 0.3 ns late
     - +2.238 ns, 23 levels
     - +0.297 ns, 25 levels (29 deepest)
     - 9,124
   * - schedule clock 3.0 ns late (kept)
     - +2.264 ns, 22 levels
     - -0.106 ns, 21 levels (22 deepest); +2.594 ns against the 0.3 ns alone
     - 9,391

A carry-save form was also tried, with the four partial products of m x
retain reduced to two rows before the retain stage's registers. It balanced
the stages (+1.504 ns and +1.657 ns at 0.3 ns of latency, 25 levels each) but
took 277 flops and 1,826 cells into the golden netlist, and round 1 then came
to about 1,990 instances touched before hold, antenna or timing repair, against
2,005. The kept form registers m, the sign, retain and the base value (review
item T2's first form).

Golden netlist
--------------

The ring (at 1,648 bits) and the settings unit were synthesized alone too.
``eco/retain/golden_netlist.py`` takes from the three small netlists the fan-in
cones of every register that revision R adds and of those whose input changes
(the output registers, and the last released shadow flop, which now shifts
from the first retain flop), cut at registers, at the unit's inputs and at the
clock gates, and leaves out the units' own fan-out buffers. Registers and
nets are matched by name under each unit's instance. The retain stage's base
value is revision B's output, so those 48 registers take the cones that fed
out_quad in revision B, and no copy of the soft threshold is made.

.. code-block:: text

   revision B golden: 55170 cells, 13674 registers
   ring: 3550 cells alone, 16 registers added, 1 changed
   settings: 1686 cells alone, 16 registers added, 0 changed
   coring: 9391 cells alone, 201 registers added, 53 changed
   spliced: 1880 cells added (233 registers), 54 registers rewired, 6 cells of replaced cones removed

The equivalence checker proved the golden netlist equal to the patched RTL
(exit 0 in 35 to 60 s, with the base's synthesis stages as hints), and revision
B's golden netlist different from it (exit 1 after 939 s), so the job sees a
missing retention. The same script writes the change as a list of cells and
connections for the layout, in which a connection names a new net, the driver,
port or clock gate behind a golden net, or the net that fed an output
register, since the layout's nets differ from the golden netlist's by the
repair's buffers.

The 233 flops are 16 shadow flops, 16 active retain flops, 80 retain-line
flops (four bits of four planes over five stages), 116 retain-stage flops (m,
base value, sign and retain of four planes) and five marker flops; the
specification's stage table has them by stage.
