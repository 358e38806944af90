Serrana-BNR integration notes
=============================

Serrana-BNR is a multiscale Bayer noise reducer, delivered as one flat hard
block (top module bnr) in IHP SG13G2. It sits between the stripe read DMA and
demosaic, takes one 2x2 Bayer quad (48 bits) a cycle and gives one a cycle,
with no backpressure on either side. Its die is 2373.12 x 1496.88 um and holds
16 single-port 256x48 SRAM macros. What the block does is specified in the
Serrana-BNR specification, and what is seen at its ports in the Serrana-BNR
interface.

Revisions
---------

Release 1.2 ships revision B in three speed grades with the same function,
ports, pins, outline, power grid and clock tree: bnr_b runs the core at
132 MHz, bnr_eco_b at 137 MHz and bnr_150_b at 150.2 MHz (6.66 ns). Each is
the released database of its grade with one functional ECO of three cells,
which makes the settings copies wait for an edge that advances the schedule
(specification, section Revision B). Every port budget is the same in ns at
every clock. At one quad a cycle a 2048x2048 frame takes about 1.25 million
cycles, which gives 105 fps at 132 MHz, 109 fps at 137 MHz and 120 fps at
150 MHz. The 137 MHz grade serves the 108 fps sensor mode, and the 150 MHz
grade a 120 fps part.

Release 1.3 adds the square derivative, bnr_square, for a square slot at
137 MHz (see Square derivative below); the three grades of revision B are
unchanged.

Release 1.4 adds revision R, bnr_retain, the 132 MHz product with per-plane
detail retention (specification, section Revision R). Only bnr_retain carries
retention; the three grades of revision B and the square derivative keep
revision B's function. For a top, bnr_retain differs from bnr_b in three
things: the settings map is 1,648 bits long and not 1,632, with the four
retain fields at bits 1632 to 1647 and every other field in place; each quad
leaves one cycle later, 10W + 82 cycles gap-free; and the timing views are
its own, since the round added 1,972 cells. Pins, pin order, outline, port
budgets, power grid, throughput and the clock tree's existing cells are
bnr_b's. With all four retain fields at 0, bnr_retain gives bnr_b's output.

Release 1.5 adds bnr_retain_eco, revision R at 137 MHz for the 108 fps
sensor mode. Its timing round on revision R's final database found nothing
to repair, so one layout serves both clocks: bnr_retain at 132 MHz and
bnr_retain_eco at 137 MHz have the same GDS, LEF, netlists and SPEF, and
differ only in their constraints and Liberty views, each written at its own
period. A top picks the views of the clock that it runs.

.. list-table:: Views of revision R's layout
   :header-rows: 1

   * - product
     - core clock
     - SDC and Liberty
     - GDS, LEF, netlists, SPEF
   * - bnr_retain
     - 132 MHz, 7.575 ns
     - build/handoff/bnr_retain
     - revision R's layout
   * - bnr_retain_eco
     - 137 MHz, 7.30 ns
     - build/handoff/bnr_retain_eco
     - the same files (the SPEF apart from its date line)

Release 1.6 adds bnr_lp, revision R's function at 137 MHz in a new layout
built for power, which drops into bnr_retain_eco's slot (see Low-power
derivative below). A top swaps it for bnr_retain_eco with the same pins, pin
order, outline, supply grid, settings map, latency and port budgets, and
takes its own views.

Release 1.7 adds bnr_mbist, bnr_lp's function with a memory self-test of the
16 macros and three more pins, laid out afresh in the same outline (see
Memory self-test below). Its pins keep their sides and ranges, but their
positions are its own (Serrana-BNR revision T pin order), and so are its
views and its L.

For a top that used release 1.0 or 1.1, nothing changes at the ports: pins,
pin order, port budgets, latency and throughput are the same. The timing
views are new, since three cells were added and six nets routed again, so
the top takes the Liberty, SPEF, netlist and GDS of revision B (make
handoff). The released revisions stay buildable (make handoff-released), and
all three carry the defect of review item H1 (see Settings ring below).

.. list-table:: Revisions of release 1.2
   :header-rows: 1

   * - revision
     - core clock
     - status
     - setup slack, slow (ns)
     - hold slack, fast (ns)
     - power (mW)
     - static drop, VDD
     - cells
   * - bnr_b
     - 132 MHz, 7.575 ns
     - signed off (run 16 in runs/)
     - +0.613
     - +0.043
     - 106.96
     - 0.20%, 2.4 mV
     - 66,843
   * - bnr_eco_b
     - 137 MHz, 7.30 ns
     - signed off (run 16)
     - +0.339
     - +0.102
     - 110.75
     - 0.21%, 2.5 mV
     - 67,774
   * - bnr_150_b
     - 150.2 MHz, 6.66 ns
     - signed off (run 16)
     - +0.117
     - +0.065
     - 120.35
     - 0.23%, 2.7 mV
     - 66,953

The figures come from the sign-off run on its routed layout with extracted
parasitics, the power at the typical corner on the testbench's workload.

Pins
----

The block has 133 signal pins and two supply pins. Stream in takes the west
edge and stream out the east edge, both on Metal3 between 648 and 983 um from
the south edge, level with the logic channel that carries the data path. The
ring, clocks, resets and scan take two groups on the south edge on Metal2. The
north edge has no pin.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - west
     - Metal3
     - 53
     - in_valid, in_quad[47:0], in_sol, in_eol, in_sos, in_eos
   * - east
     - Metal3
     - 53
     - out_valid, out_quad[47:0], out_sol, out_eol, out_sos, out_eos
   * - south, 818 to 878 um
     - Metal2
     - 8
     - ring_clk, ring_rst_n, ring_in, ring_shift, ring_update, ring_out,
       ring_busy, core_rst_n
   * - south, 1495 to 1575 um
     - Metal2
     - 19
     - core_clk, scan_en, scan_mode, scan_in[7:0], scan_out[7:0]

The pins were placed for the block's own wiring, so the buses are not in bit
order along the edges. The pin order table (Serrana-BNR pin order) gives every
pin's edge, layer, place and order, generated from the base's final DEF. The
ECO rounds and revision B move no pin, so it holds for every revision.

Clocks and port budgets
-----------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period, func
     - period, shift
     - setup uncertainty
     - hold uncertainty
     - mean insertion delay, slow and fast
   * - core_clk
     - 7.575 ns base, 7.30 ns ECO, 6.66 ns grade
     - 40 ns
     - 0.227 ns in func at every revision (3% of 7.575 ns), 1.2 ns in shift
     - 50 ps
     - 2.129 ns, 0.878 ns
   * - ring_clk
     - 40 ns
     - 40 ns
     - 1.2 ns (3% of the period)
     - 50 ps
     - 1.501 ns, 0.614 ns

The insertion delays were measured on the routed base from each clock pin to
its registers. The two clocks are asynchronous, and the top needs no phase
relation between them. Every crossing is inside the block and is bounded by
its own constraints: the update request and the acknowledge pass two-flop
synchronizers, the shadow settings are held still by the handshake while the
core copies them, and the core reset is released through the core's
synchronizer (Serrana-BNR specification, sections Clocks and resets and
Settings ring). Each port of mode func belongs to one clock, so the top times
it against that clock alone.

.. list-table:: Port budgets, the same in ns for every revision
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min (ns)
     - output delay, max and min (ns)
   * - in_*
     - core_clk
     - 2.9, 0.0
     -
   * - out_*
     - core_clk
     -
     - 3.3, 0.0
   * - ring_in, ring_shift, ring_update, ring_rst_n, core_rst_n
     - ring_clk
     - 16.0, 0.0
     -
   * - ring_out, ring_busy
     - ring_clk
     -
     - 16.0, 0.0
   * - scan_en, scan_mode, scan_in[7:0], mode shift only
     - core_clk and ring_clk
     - 16.0, 0.0
     -
   * - scan_out[7:0], mode shift only
     - core_clk and ring_clk
     -
     - 16.0, 0.0

A budget is the time that the logic outside the block may use. It counts from
the mean clock arrival at the block's registers, not from the clock pin. Every
port is timed with an sg13g2_buf_4 driving it and a load of 20 fF. Inside the
block, a stream input then has 7.575 - 2.9 - 0.227 = 4.45 ns at the base and
7.30 - 2.9 - 0.227 = 4.17 ns at the ECO's clock and 3.53 ns at the grade's,
and a stream output 4.05, 3.77 and 3.13 ns. The core reset is budgeted on the ring clock, like the other
south-edge controls, and reaches the core's registers within 16 ns plus one
core period.

Resets
------

core_rst_n and ring_rst_n are active low. Each is asserted asynchronously and
released through a two-flop synchronizer of its own clock, so its clock must
run for the release to take effect, and the release takes two edges. ring_rst_n
must stay low across at least one rising edge of ring_clk, so that the shadow
chain is cleared. No port accepts a transfer while its domain is in reset
(Serrana-BNR interface, section Ports in reset).

The order of the two resets is free. At power-up we suggest:

#. hold both resets low while both clocks start,
#. release both, in either order,
#. wait for ring_busy at 0, then load the settings ring and request the update,
#. start the stream.

A stripe may start in the first core cycle after the synchronized release.
After a core reset the active settings are all zero, which gives an output
equal to the input, so a stream started before the settings arrive passes
through unchanged. Each reset may also come alone. A core reset keeps the
shadow chain and a pending update, and a ring reset keeps the active settings
and the stream. The cases in which the host must send the update again are
given in the Serrana-BNR specification, sections Core reset alone and Ring
reset alone.

Stream ports
------------

The read DMA must follow the stripe rules of the specification. They are, in
short:

* A stripe is W quads wide and H rows high, W a multiple of 4 from 128 to 256
  and H a multiple of 4 from 16 to 4096, in raster order. W can change only
  at a stripe that starts while the block is idle (Serrana-BNR specification,
  section Function).
* Each stripe starts at a frame column that is a multiple of 4 quads. Two
  overlapping stripes then agree in their overlap except in the first 10 and
  the last 9 columns of each. At W = 244 five stripes of a 1024-quad frame
  start at quads 0, 196, 392, 588 and 780 (section Stripes of a frame).
* in_sos marks the first quad and in_eos the last. In row 0 of a stripe that
  starts while the block is idle, in_eol marks column W - 1 and sets W.
  in_sol is not read (section Stripe start).
* Cycles with in_valid at 0 may come anywhere inside a stripe and freeze the
  block, for any number of cycles. After in_eos the block holds for up to 128
  idle cycles, so an in_sos up to 129 cycles after in_eos continues the stream
  as if it had followed at once. After the hold, an in_sos is taken only on a
  period boundary of the draining stripe (129 + kW cycles after in_eos, k = 1
  to 10) or once the block is idle (11W + 129 cycles after in_eos). Any other
  in_sos is ignored, with its stripe, and the block gives no sign of it
  (section Idle cycles, and the Serrana-BNR interface, section Stream in).

Each quad leaves 10W + 81 cycles after it entered (10W + 82 in bnr_retain),
plus one cycle for each frozen edge in between, and the output shows the
input's gaps, delayed. A
gap-free stream therefore leaves within 12W + 24 cycles, the latency by which
the write DMA schedules (Serrana-BNR specification, section Latency). The
output has no backpressure, so demosaic must take every beat with out_valid
at 1.

Settings ring
-------------

The noise profiles, range tables and black levels load over the settings
ring on ring_clk. The map is 1632 bits long as built, and the Serrana-BNR
interface lists every field (section Register map as built). To load it the
host

#. waits for ring_busy at 0,
#. shifts the 1632 bits in at ring_in, bit 0 first, with ring_shift at 1 for
   one edge a bit and ring_update at 0,
#. raises ring_update for one edge, which sets ring_busy,
#. waits for ring_busy at 0.

A load takes 1632 x 40 ns = 65.3 us. bnr_retain's map is 1,648 bits long, so
its host shifts 1,648 bits (65.9 us); a host that shifts 1,632 bits into
bnr_retain leaves every field 16 bits off. Each unit copies the new settings at its
own boundary of the first stripe that starts after the request, or at once if
no stripe is in flight, and ring_busy falls once all three have copied. Shifts
and updates are ignored while ring_busy is 1. ring_out shows bit 0 of the
chain, so the map can be read back by shifting.

A core reset during an update ends with the new settings in every unit or
with the defaults in every unit, so after any core reset the host waits for
ring_busy at 0 and sends the update again. ring_busy falls once per update,
a core reset included, so the wait and the next load need nothing more
(Serrana-BNR specification, section Core reset alone). Releases up to 1.7
lack this hold: there a core reset released a few core cycles after the
request is withdrawn can raise ring_busy again for one ring cycle with no
update, and a host that shifts in that cycle loses a bit. A top that keeps
one of those releases should, after a core reset, see ring_busy at 0 for four
ring cycles in a row before it shifts.

Revision B copies only at edges that advance, so a pause of the read DMA
anywhere around a boundary leaves the previous stripe on the old settings.
Releases 1.0 and 1.1 may copy the bilateral's or the coring's settings one
edge early when a pause freezes the edge right after that unit's boundary.
A top that keeps one of those releases should raise updates only while the
block is idle, or keep the read DMA from pausing near the start of the first
bilateral window and the first output quad of a stripe.

Scan
----

Every flop is a scan flop, in eight chains, each within one clock domain. The
chains are balanced within their domain.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 6
     - scan_in[0..6], scan_out[0..6]
     - core_clk
     - 1,719, or 1,720 in chains 3 and 6
   * - 7
     - scan_in[7], scan_out[7]
     - ring_clk
     - 1,641, or 1,657 in revisions R and T

In mode shift scan_en and scan_mode are 1 and both clocks run at 40 ns
(25 MHz) from the tester, so a load of the longest chain takes 1,720 cycles,
68.8 us. scan_en enables shift and opens every clock gate. scan_mode makes
both internal resets follow their ports directly, past the synchronizers, and
enables scan_out, which is 0 while scan_mode is 0. The constraints time the
modes func and shift, and capture is not constrained as a mode of its own.
In shift, ring_rst_n reaches ring_busy through logic alone, past the ring's
reset synchronizer, so this path uses both 16 ns budgets in one 40 ns cycle
and had 5.8 ns of slack at sign-off. In function the top must hold scan_en,
scan_mode and scan_in[7:0] at 0.

Memory test
-----------

The SRAMs' test ports are tied off inside the block: each macro's BIST clock,
enables, address, data and mask are held at 0, and no port of the block
reaches them. Scan covers the flops but not the memory arrays. In the
products up to release 1.6 memory test is therefore left to the chip, and the
arrays can be reached only through the stream ports or by scan patterns that
drive the macros' inputs from their flops and capture their read data in the
flops beside them. bnr_mbist tests its macros itself through their
functional ports (see Memory self-test below).

Supply and power grid
---------------------

The block has one supply, VDD and VSS at 1.2 V nominal (1.08 V at the slow
corner). The SRAMs' periphery and array supplies join it inside the block.
Both pins are horizontal TopMetal2 straps across the core.

.. list-table:: Supply pins (positions in um from the die's south-west corner)
   :header-rows: 1

   * - pin
     - layer
     - straps
     - centres (y)
     - pitch
     - width
     - extent (x)
   * - VSS
     - TopMetal2
     - 20
     - 30.24 to 1466.64
     - 75.6
     - 2.2
     - 10.08 to 2363.04
   * - VDD
     - TopMetal2
     - 19
     - 68.04 to 1428.84
     - 75.6
     - 2.2
     - 10.08 to 2363.04

The core starts at (10.08, 11.34). A VSS strap lies a quarter pitch (18.9 um)
above the core's lower edge and VDD half a pitch (37.8 um) above each VSS
strap. Below them, TopMetal1 straps of the same width and pitch run north to
south (VSS at x = 28.98 + 75.6k, VDD at 66.78 + 75.6k) and reach the Metal1
rails and, through Metal5 stripes at a 20 um pitch, the macros' supply pins.
Those are not pins of the block.

TopMetal2 is the kit's top metal, so the top joins the block on TopMetal2
itself. The block is placed so that its straps fall on the top's TopMetal2
grid at the same pitch and order, and the top's straps run into the 10.08 um
margin at the west and east edges until they overlap the block's straps.

The block's sign-off limits allow a static drop of 3% of the supply a rail, and
the drops of the levels add. Sign-off feeds each rail over its whole TopMetal2
straps and measured 0.20% (2.4 mV) on VDD for bnr_b, 0.21% (2.5 mV) for
bnr_eco_b and 0.23% (2.7 mV) for bnr_150_b (run 16), as for the released
revisions, so the levels above have 2.77% (33.3 mV at 1.2 V) up to those
straps. That share
includes the drop along the block's own straps when the top feeds them only
from their ends. We estimate it by hand, not by a run: a strap has about 15.5
ohm from end to end (TopMetal2 at 0.0145 ohm a square), and with 89 mA split
evenly over the 19 VDD straps and fed from both ends it drops about 9 mV
(0.76%) at its middle, and about four times that if fed from one end. The top
should therefore feed every strap from both the west and the east end.

Routing over the block
----------------------

No signal layer is free over the block. Metal1 carries the rails, Metal2 to
Metal5 the block's signals over the whole core, and Metal5 also the supply
stripes over the macros. TopMetal1 and TopMetal2 carry only the block's
straps. They are the supply layers, so the top uses them over the block only
for its own supply, in line with those straps, and takes its signal wires
round the block.

The LEF abstract of each revision (make handoff) gives the outline, the 133
signal pins with their layers and shapes, VDD and VSS as the 19 and 20
TopMetal2 straps, and obstructions on Metal1 to Metal5 over 99.9% of the core
with only the wires to the pins open in the margin. TopMetal2 is obstructed
only where the straps run. TopMetal1 is obstructed over the whole core rather
than strap by strap, because the abstract writer closes a layer that is that
busy; its straps stand 37.8 um apart, so the top loses little by it.

Power
-----

On the testbench's workload, at the typical corner, bnr_b takes 106.96 mW
at 132 MHz, bnr_eco_b 110.75 mW at 137 MHz and bnr_150_b 120.35 mW at
150.2 MHz (run 16), as their released revisions did to within 0.01 mW (runs
9, 10 and 12). Of that, the clock tree takes 21.6, 22.4 and 24.6 mW (runs 9,
10 and 12; the tree is the same). The grade's power grows with the clock and
the 110 cells that its round added; the supply grid is the base's, and its
static drop stays at 0.23%.

Timing models
-------------

Each revision has one Liberty view a corner: slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C, with the SRAMs' fast view at -55 C).
Each view is written in a session of its own with only its corner loaded,
from the revision's routed layout with extracted parasitics and the block's
constraints, which set the port budgets above on the ports.

The views give setup and hold checks at each input and clock-to-output arcs
at each output, counted from the clock pin. They therefore contain the
block's insertion delay L, while the budgets count from the mean arrival at
the registers. At the slow corner, with T the core period and u its setup
uncertainty, sign-off holds a stream input's setup arc to at most
T - u - 2.9 ns - L and a stream output's clock-to-output arc to at most
L + T - u - 3.3 ns, before derates. With L = 2.129 ns (the clock tree is the
same in both revisions) these bounds are 2.32 and 6.18 ns at the base,
2.04 and 5.90 ns at the ECO's clock, and 1.40 and 5.26 ns at the grade's. Each arc lies below its bound by the
sign-off slack of its port path. A top whose stream registers are clocked at
the block's core_clk pin arrival plus L sees the budgets as written.

The three revisions have views of their own (make handoff writes them to
build/handoff/bnr_b, bnr_eco_b and bnr_150_b, and make handoff-released those
of releases 1.0 and 1.1 to bnr, bnr_eco and bnr_150), each from its own
routed layout at its own core period. The timing models therefore differ by revision: the
grade's slow view gives clock-to-output arcs of 1.450 to 2.062 ns on the
stream outputs and a minimum core period of 6.545 ns, against 1.449 to
2.463 ns and 6.963 ns for revision B of the base. A top built for the grade must
take the grade's views, not the base's, because the added buffers change the
arcs of the ports that they touch.

Revision R's views at 7.30 ns follow the same rules with its own insertion
delay, L = 2.210 ns at sign-off (its new flops moved the mean from the base's
2.129 ns). A stream input's setup arc may then be at most
7.30 - 0.227 - 2.9 - 2.210 = 1.963 ns and a stream output's clock-to-output
arc at most 2.210 + 7.30 - 0.227 - 3.3 = 5.983 ns at the slow corner. The
slow view of bnr_retain_eco gives clock-to-output arcs of 1.456 to 2.497 ns on
the stream outputs and a minimum core period of 7.230 ns, 70 ps under the
clock, which is the retain stage's slack. Every view is written from the
parasitics that sign-off extracts (run 26 in runs/), so its read-back agrees
with sign-off within 2 ps at that stage; views of releases up to 1.4 were
written from the router's extraction and read up to 71 ps slower.

Square derivative
-----------------

The square derivative, bnr_square, has revision B's function, ports, clocks,
modes, port budgets in ns, latency and throughput, at a core clock of
137 MHz (7.30 ns). It is a layout of its own (specification, section Square
derivative), so a top takes it with its own views and pin places; nothing of
the other revisions' views or pin order carries over.

.. list-table:: What differs for a top
   :header-rows: 1

   * - item
     - bnr_b, bnr_eco_b, bnr_150_b
     - bnr_square
   * - die
     - 2373.12 x 1496.88 um (3,552,276 um2)
     - 1881.60 x 1882.44 um (3,541,999 um2), core inset 10.08 um west and
       east and 11.34 um south and north
   * - stream in, west edge, Metal3
     - 648 to 983 um from the south edge
     - 1175.84 to 1396.16 um
   * - stream out, east edge, Metal3
     - 648 to 983 um
     - 839.42 to 900.98 um
   * - ring, ring_clk and resets, south edge, Metal2
     - 818 to 878 um from the west edge
     - 20.08 to 307.28 um
   * - core_clk and scan, south edge, Metal2
     - 1495 to 1575 um
     - 1650.24 to 1861.52 um
   * - supply straps, TopMetal2, 2.2 um at a 75.6 um pitch
     - 19 VDD and 20 VSS
     - 24 VDD (68.04 to 1806.84 um) and 25 VSS (30.24 to 1844.64 um)
   * - views
     - make handoff, build/handoff/bnr_b and the others
     - make handoff-square, build/handoff/bnr_square
   * - pin order
     - Serrana-BNR pin order
     - Serrana-BNR square derivative pin order

Every edge pin lies beside the logic that takes it and below no macro, and
the north edge has no pin. The supply straps follow the same rule as the
base's: VSS a quarter pitch above the core's lower edge and VDD half a pitch
above each VSS strap, with TopMetal1 straps north to south under them. The
LEF abstract closes Metal1 to Metal5 and TopMetal1 over 99.9% of the core, as
for the other revisions.

The square's slow view gives clock-to-output arcs of 1.418 to 1.590 ns on the
stream outputs and a minimum core period of 6.171 ns, from its own clock tree
(make handoff-square, read back into a timing session with setup +1.129 ns at
the slow corner and hold +0.146 and +0.072 ns at the slow and fast corners).

On the testbench's workload at the typical corner the square takes 108.41 mW
at 137 MHz. Sign-off, feeding each rail over its TopMetal2 straps, measured a
static drop of 0.23% (2.71 mV) on VDD and 0.17% (2.01 mV) on VSS (run 19), so
the levels above have 2.77% up to those straps, as for the other revisions.
Each strap is 1861 um long, so the hand estimate for feeding it from both
ends is about 6 mV at its middle at the square's 90 mA over 24 straps.

Low-power derivative
--------------------

bnr_lp replaces bnr_retain_eco in the same slot. Its function is revision
R's at 137 MHz, cycle for cycle at the ports, with one difference a top may
see: out_quad is defined only while out_valid is 1, and while out_valid is 0
it shows what the stopped pipeline holds, not what bnr_retain_eco would show.
The die (2373.12 x 1496.88 um), pins and pin order (doc/pin_order.rst), the
supply straps and the settings map of 1,648 bits are bnr_retain_eco's, and
so are the port budgets in ns, the latency of 10W + 82 cycles and the
throughput of one quad a cycle. Its views are its own (make handoff writes
them to build/handoff/bnr_lp), because the netlist, the placement and the
clock tree are new.

Each product's insertion delay L is the mean clock arrival at its core_clk
registers at the slow corner, read back from its views (macros and clock
gates left out). That is sign-off's clock latency, and the port budgets
count from it. bnr_lp's L is 2.244 ns against bnr_retain_eco's 2.210 ns,
within 0.05 ns; at the 105 stream port registers alone the means are 2.225
and 2.246 ns. A top closed on bnr_retain_eco with its stream registers
clocked at the block's clock pin arrival plus 2.210 ns therefore keeps its
budgets. The layout record of bnr_lp (run 30) gives 2.169 ns at 107
registers from the router's own extraction, which takes a tenth of the via
resistance and counts the two reset synchroniser flops; it is not L. The slow view's stream arcs lie within the bounds for that
L: a stream input's setup arc is at most 0.203 ns against 7.30 - 0.227 - 2.9
- 2.210 = 1.963 ns, and a stream output's clock-to-output arc at most 2.102
ns against 2.210 + 7.30 - 0.227 - 3.3 = 5.983 ns. The slow view's minimum
core period is 7.090 ns. make handoff checks both figures on every build and
fails when L moves by more than 0.05 ns or an arc passes its bound.

On the workload at the typical corner, bnr_lp takes 107.79 mW while
streaming, 7.74 mW while idle (reset to the first input quad, with the ring
load) and 78.17 mW over the whole run, against bnr_retain_eco's 127.61,
88.50 and 113.26 mW. The static drop of the supply grid stays under the 3%
limit (specification, section Low-power derivative, and run 31).

The block carries 72 spare groups for a later metal-only change, each with a
nand, a nor, an inverter, a mux, an and-or, a buffer and one scan flop,
spread over the standard-cell area 150 to 280 um apart. Their places and the
spare flops' chain positions are listed by make lp-spare-report and in the
specification. The spare flops are ordinary members of the scan chains, so a
tester sees the same chain lengths as for any other flop.


Memory self-test
----------------

bnr_mbist runs March C- over the 16 macros at the functional clock, in mode
func, started from the port mbist_start (specification, section Revision T;
cycle timing in the interface, section Memory self-test). The three ports
are on core_clk in the east gap of row 6, with the stream ports' budgets:
mbist_start has an input delay of at most 2.9 ns and mbist_done and
mbist_fail an output delay of at most 3.3 ns.

A tester runs the test as follows. With scan_mode and scan_en at 0, release
both resets and raise mbist_start from 0; a rise in the first cycle after
the core reset's release counts, but a level held through the reset starts
nothing. With the block idle, mbist_done rises 5,129 cycles later (37.4
us at 7.30 ns) and mbist_fail then gives the result, 0 for a pass. Lower
mbist_start, and mbist_done falls two cycles later. To find the failing
macro, keep core_rst_n high, set scan_mode and scan_en to 1 and shift the
core chains: the table of the specification (section Revision T layout)
gives the number of shifts after which each macro's flag shows at its
chain's scan_out. A core reset clears the flags.

In the field a top can run the test between frames. It must send no stripe
from the cycle after the rise of mbist_start until mbist_done rises, since
the block ignores the stream then, and it may send the next stripe's in_sos
in the cycle in which mbist_done rises. A rise while a stripe is in flight
is served once the block is idle, 11W + 129 cycles after the last in_eos, so
a top that streams without idle cycles never gives the test a turn. After a
test the macros' contents are undefined and the next stripe is processed as
after power-up; the settings are kept.

Its timing views are its own. L is 2.451 ns over the core_clk registers
(2.433 ns at the 105 stream port registers), 0.21 ns above bnr_lp's, so a
top built for bnr_lp re-closes its stream budgets with bnr_mbist's views: a
stream input's setup arc is at most 0.325 ns against 7.30 - 0.227 - 2.9 - L
= 1.722 ns, and a stream output's clock-to-output arc at most 1.701 ns
against L + 7.30 - 0.227 - 3.3 = 6.224 ns. make handoff holds L within 0.05
ns of 2.451 ns and the arcs to these bounds.

At the typical corner bnr_mbist takes 7.55 mW while idle. During the test
the schedule clock runs and all 16 macros are accessed in every cycle, so it
takes 166.93 mW over the test's 37.4 us (80.66 mW in the macros), with a
static drop of 0.23% on VDD and 0.25% on VSS, within the 3% limit.
