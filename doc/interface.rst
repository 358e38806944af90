Serrana-BNR interface
=====================

The block has one stream input, one stream output, a settings ring and the
scan ports, and revision T (bnr_mbist) three ports of a memory self-test. This page gives what is seen at each port and in each register,
enough to verify the block from outside. The function and the schedule behind
it are in the specification (Serrana-BNR specification, sections Function and
Schedule).


Ports
-----

The edge, layer and place of every pin on the die are listed in the pin order
table (Serrana-BNR pin order), which is generated from the base's final DEF.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 132 MHz (137 MHz after the ECO)
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low; release is synchronised to core_clk
   * - in_valid
     - in
     - 1
     - core_clk
     - a quad is on in_quad; a cycle at 0 inside a stripe freezes the block
   * - in_quad
     - in
     - 48
     - core_clk
     - the quad, plane p in bits 12p + 11 .. 12p
   * - in_sol
     - in
     - 1
     - core_clk
     - first quad of a row (not checked)
   * - in_eol
     - in
     - 1
     - core_clk
     - last quad of a row; in row 0 of a stripe started when idle it sets W
   * - in_sos
     - in
     - 1
     - core_clk
     - first quad of a stripe
   * - in_eos
     - in
     - 1
     - core_clk
     - last quad of a stripe, at column W - 1 of its last row
   * - out_valid
     - out
     - 1
     - core_clk
     - a quad is on out_quad
   * - out_quad
     - out
     - 48
     - core_clk
     - the denoised quad, same bit order
   * - out_sol, out_eol
     - out
     - 1
     - core_clk
     - first and last quad of an output row
   * - out_sos, out_eos
     - out
     - 1
     - core_clk
     - first and last quad of an output stripe
   * - ring_clk
     - in
     - 1
     -
     - settings ring clock, 25 MHz, asynchronous to core_clk
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low; release is synchronised to ring_clk
   * - ring_in
     - in
     - 1
     - ring_clk
     - serial settings in, bit 0 of the register map first
   * - ring_shift
     - in
     - 1
     - ring_clk
     - shift the chain by one bit at this edge
   * - ring_update
     - in
     - 1
     - ring_clk
     - request that the core copies the shadow settings
   * - ring_out
     - out
     - 1
     - ring_clk
     - bit 0 of the shadow chain
   * - ring_busy
     - out
     - 1
     - ring_clk
     - shifts and updates are ignored while 1
   * - mbist_start
     - in
     - 1
     - core_clk
     - revision T only: a rising edge requests a memory self-test
   * - mbist_done
     - out
     - 1
     - core_clk
     - revision T only: the test has ended; 1 until mbist_start is seen low
   * - mbist_fail
     - out
     - 1
     - core_clk
     - revision T only: a macro failed the test; final while mbist_done is 1
   * - scan_en
     - in
     - 1
     - both
     - scan shift enable and clock-gate test enable; 0 in mode func
   * - scan_mode
     - in
     - 1
     - both
     - scan mode: resets follow their ports, scan_out is enabled; 0 in mode func
   * - scan_in
     - in
     - 8
     - both
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - both
     - scan chain outputs, 0 while scan_mode is 0

Stream in
---------

A stripe is W quads wide and H rows high (W a multiple of 4 from 128 to 256,
H a multiple of 4 from 16 to 4096), sent in raster order, one quad in each
cycle with in_valid at 1. The usual case is a gap-free stripe and the next
stripe in the cycle right after in_eos. The width is taken from in_eol in row
0 of a stripe started when idle, and a stripe that starts while the previous
one drains must have the same width. The last row is the row whose quad at
column W - 1 carries in_eos.

The read DMA may pause. A cycle with in_valid at 0 inside a stripe freezes the
block for one cycle, and a stall may last any number of cycles. After in_eos
the block waits up to 128 idle cycles for the next in_sos, frozen, so an
in_sos up to 129 cycles after in_eos continues the schedule as if it had
followed at once. After 128 idle cycles the last stripe drains, and the block
is idle 11W + 129 cycles after in_eos. Until then an in_sos is taken only at
a period boundary of the draining schedule (129 + kW cycles after in_eos, k
= 1 to 10), and any other in_sos is ignored with every beat up to the next
accepted in_sos.

Stripes of a frame must start at frame columns that are multiples of 4
quads, so that overlapping stripes sample the same pyramid grid. Their
outputs then agree in the overlap except in the first 10 and the last 9
columns of each stripe (Serrana-BNR specification, section Stripes of a
frame).

Stream out
----------

Each output quad leaves 10W + 81 cycles after its input quad, counted between
the edges that sample it at the input and at the output, plus one cycle for
every frozen edge in between. A frozen edge is the edge after an idle
sample: a sample with in_valid at 0 inside a stripe, or one of the first 128
samples after in_eos that does not start the next stripe. Each frozen edge
gives one cycle with out_valid at 0, so the output stripe shows the input's
gaps, delayed. A gap-free stripe followed at once by the next leaves
gap-free, within 12W + 24 cycles. out_valid is 0 between stripes and in
reset. out_sol, out_eol, out_sos and out_eos are 0 whenever out_valid is 0.
Revision R's coring has one more stage, so there each quad leaves
10W + 82 cycles after its input quad, by the same rule.

out_quad carries a quad only while out_valid is 1, and its value while
out_valid is 0 is not defined. In the other products it follows the running
pipeline then. bnr_lp stops its schedule clock while the block is idle, so
there it holds what the stopped pipeline last computed, which can differ from
revision R's value in the same cycle. Every valid beat, marker and out_valid
of bnr_lp is revision R's, cycle for cycle.

Settings ring
-------------

The host shifts the register map into the shadow chain on ring_clk, bit 0 first,
with ring_shift at 1 for one edge per bit. ring_out shows bit 0 of the chain,
so shifting N more bits reads the chain back. Raising ring_update for one edge
requests a copy: ring_busy rises at that edge and falls once every unit has
copied. It then stays 0, a core reset included, until the next taken
ring_update or ring_rst_n. Each unit copies at its own boundary of the first stripe that starts
after the core sees the request, or at once if no stripe is in flight then.
A unit copies only at an edge that advances the schedule, never at a frozen
edge, so the stripe before the target finishes on the old settings however
the input pauses. Releases 1.0 and 1.1 break this rule: a pause that freezes
the edge right after the bilateral's or the coring's boundary lets that unit
copy one edge early, and the last bilateral sample or the last quad of the
previous stripe then takes the new settings. Revision B of each speed grade,
shipped from release 1.2, keeps the rule.

.. list-table:: Register map (NOISE_SEGMENTS = S, ring order from bit 0)
   :header-rows: 1
   :widths: 30 20 14 36

   * - field
     - bits
     - reset
     - meaning
   * - black(p), p = 0..3
     - 12 each, from 12p
     - 0
     - black level subtracted from plane p
   * - range_shift(p)
     - 4, from 48 + 132p
     - 0
     - right shift of the bilateral range difference
   * - range_table(p, i), i = 0..15
     - 8 each, from 52 + 132p + 8i
     - 0
     - bilateral range weight for index i
   * - gain(p)
     - 8, from 576 + (8 + 32S)p
     - 0
     - coring gain k0 in units of 1/16
   * - breakpoint(p, i), i = 0..S-1
     - 12, from 584 + (8 + 32S)p + 32i
     - 0
     - segment i starts at this local mean
   * - base(p, i)
     - 12, following
     - 0
     - noise sigma at the breakpoint
   * - slope(p, i)
     - 8, following, signed
     - 0
     - sigma change per local-mean step, in units of 1/64

The map is 608 + 128S bits long: 2656 at S = 16. Fields are packed LSB first.
All-zero settings give an output equal to the black-level-subtracted input.

Register map as built
~~~~~~~~~~~~~~~~~~~~~

The block is built with NOISE_SEGMENTS = 8, so its map is 608 + 128 x 8 = 1632
bits long: 48 bits of black levels, 528 of bilateral settings (132 a plane) and
1056 of coring settings (264 a plane, a gain and eight segments of 32 bits). The
shadow chain holds exactly these 1632 flops, so 1632 shifts load the map, and
1632 more bring it out at ring_out, bit 0 first.

The table runs in ring order. Bit 0 is shifted in first at ring_in and, once
the whole map is in, sits at the ring_out end of the chain. Bit 1631 is shifted
in last and sits next to ring_in. Every field resets to 0, and slope is signed.

.. csv-table:: Register map at NOISE_SEGMENTS = 8
   :header: "bits", "field", "width"
   :widths: 20 50 30

   "11:0", "black(0)", 12
   "23:12", "black(1)", 12
   "35:24", "black(2)", 12
   "47:36", "black(3)", 12
   "51:48", "range_shift(0)", 4
   "59:52", "range_table(0, 0)", 8
   "67:60", "range_table(0, 1)", 8
   "75:68", "range_table(0, 2)", 8
   "83:76", "range_table(0, 3)", 8
   "91:84", "range_table(0, 4)", 8
   "99:92", "range_table(0, 5)", 8
   "107:100", "range_table(0, 6)", 8
   "115:108", "range_table(0, 7)", 8
   "123:116", "range_table(0, 8)", 8
   "131:124", "range_table(0, 9)", 8
   "139:132", "range_table(0, 10)", 8
   "147:140", "range_table(0, 11)", 8
   "155:148", "range_table(0, 12)", 8
   "163:156", "range_table(0, 13)", 8
   "171:164", "range_table(0, 14)", 8
   "179:172", "range_table(0, 15)", 8
   "183:180", "range_shift(1)", 4
   "191:184", "range_table(1, 0)", 8
   "199:192", "range_table(1, 1)", 8
   "207:200", "range_table(1, 2)", 8
   "215:208", "range_table(1, 3)", 8
   "223:216", "range_table(1, 4)", 8
   "231:224", "range_table(1, 5)", 8
   "239:232", "range_table(1, 6)", 8
   "247:240", "range_table(1, 7)", 8
   "255:248", "range_table(1, 8)", 8
   "263:256", "range_table(1, 9)", 8
   "271:264", "range_table(1, 10)", 8
   "279:272", "range_table(1, 11)", 8
   "287:280", "range_table(1, 12)", 8
   "295:288", "range_table(1, 13)", 8
   "303:296", "range_table(1, 14)", 8
   "311:304", "range_table(1, 15)", 8
   "315:312", "range_shift(2)", 4
   "323:316", "range_table(2, 0)", 8
   "331:324", "range_table(2, 1)", 8
   "339:332", "range_table(2, 2)", 8
   "347:340", "range_table(2, 3)", 8
   "355:348", "range_table(2, 4)", 8
   "363:356", "range_table(2, 5)", 8
   "371:364", "range_table(2, 6)", 8
   "379:372", "range_table(2, 7)", 8
   "387:380", "range_table(2, 8)", 8
   "395:388", "range_table(2, 9)", 8
   "403:396", "range_table(2, 10)", 8
   "411:404", "range_table(2, 11)", 8
   "419:412", "range_table(2, 12)", 8
   "427:420", "range_table(2, 13)", 8
   "435:428", "range_table(2, 14)", 8
   "443:436", "range_table(2, 15)", 8
   "447:444", "range_shift(3)", 4
   "455:448", "range_table(3, 0)", 8
   "463:456", "range_table(3, 1)", 8
   "471:464", "range_table(3, 2)", 8
   "479:472", "range_table(3, 3)", 8
   "487:480", "range_table(3, 4)", 8
   "495:488", "range_table(3, 5)", 8
   "503:496", "range_table(3, 6)", 8
   "511:504", "range_table(3, 7)", 8
   "519:512", "range_table(3, 8)", 8
   "527:520", "range_table(3, 9)", 8
   "535:528", "range_table(3, 10)", 8
   "543:536", "range_table(3, 11)", 8
   "551:544", "range_table(3, 12)", 8
   "559:552", "range_table(3, 13)", 8
   "567:560", "range_table(3, 14)", 8
   "575:568", "range_table(3, 15)", 8
   "583:576", "gain(0)", 8
   "595:584", "breakpoint(0, 0)", 12
   "607:596", "base(0, 0)", 12
   "615:608", "slope(0, 0)", 8
   "627:616", "breakpoint(0, 1)", 12
   "639:628", "base(0, 1)", 12
   "647:640", "slope(0, 1)", 8
   "659:648", "breakpoint(0, 2)", 12
   "671:660", "base(0, 2)", 12
   "679:672", "slope(0, 2)", 8
   "691:680", "breakpoint(0, 3)", 12
   "703:692", "base(0, 3)", 12
   "711:704", "slope(0, 3)", 8
   "723:712", "breakpoint(0, 4)", 12
   "735:724", "base(0, 4)", 12
   "743:736", "slope(0, 4)", 8
   "755:744", "breakpoint(0, 5)", 12
   "767:756", "base(0, 5)", 12
   "775:768", "slope(0, 5)", 8
   "787:776", "breakpoint(0, 6)", 12
   "799:788", "base(0, 6)", 12
   "807:800", "slope(0, 6)", 8
   "819:808", "breakpoint(0, 7)", 12
   "831:820", "base(0, 7)", 12
   "839:832", "slope(0, 7)", 8
   "847:840", "gain(1)", 8
   "859:848", "breakpoint(1, 0)", 12
   "871:860", "base(1, 0)", 12
   "879:872", "slope(1, 0)", 8
   "891:880", "breakpoint(1, 1)", 12
   "903:892", "base(1, 1)", 12
   "911:904", "slope(1, 1)", 8
   "923:912", "breakpoint(1, 2)", 12
   "935:924", "base(1, 2)", 12
   "943:936", "slope(1, 2)", 8
   "955:944", "breakpoint(1, 3)", 12
   "967:956", "base(1, 3)", 12
   "975:968", "slope(1, 3)", 8
   "987:976", "breakpoint(1, 4)", 12
   "999:988", "base(1, 4)", 12
   "1007:1000", "slope(1, 4)", 8
   "1019:1008", "breakpoint(1, 5)", 12
   "1031:1020", "base(1, 5)", 12
   "1039:1032", "slope(1, 5)", 8
   "1051:1040", "breakpoint(1, 6)", 12
   "1063:1052", "base(1, 6)", 12
   "1071:1064", "slope(1, 6)", 8
   "1083:1072", "breakpoint(1, 7)", 12
   "1095:1084", "base(1, 7)", 12
   "1103:1096", "slope(1, 7)", 8
   "1111:1104", "gain(2)", 8
   "1123:1112", "breakpoint(2, 0)", 12
   "1135:1124", "base(2, 0)", 12
   "1143:1136", "slope(2, 0)", 8
   "1155:1144", "breakpoint(2, 1)", 12
   "1167:1156", "base(2, 1)", 12
   "1175:1168", "slope(2, 1)", 8
   "1187:1176", "breakpoint(2, 2)", 12
   "1199:1188", "base(2, 2)", 12
   "1207:1200", "slope(2, 2)", 8
   "1219:1208", "breakpoint(2, 3)", 12
   "1231:1220", "base(2, 3)", 12
   "1239:1232", "slope(2, 3)", 8
   "1251:1240", "breakpoint(2, 4)", 12
   "1263:1252", "base(2, 4)", 12
   "1271:1264", "slope(2, 4)", 8
   "1283:1272", "breakpoint(2, 5)", 12
   "1295:1284", "base(2, 5)", 12
   "1303:1296", "slope(2, 5)", 8
   "1315:1304", "breakpoint(2, 6)", 12
   "1327:1316", "base(2, 6)", 12
   "1335:1328", "slope(2, 6)", 8
   "1347:1336", "breakpoint(2, 7)", 12
   "1359:1348", "base(2, 7)", 12
   "1367:1360", "slope(2, 7)", 8
   "1375:1368", "gain(3)", 8
   "1387:1376", "breakpoint(3, 0)", 12
   "1399:1388", "base(3, 0)", 12
   "1407:1400", "slope(3, 0)", 8
   "1419:1408", "breakpoint(3, 1)", 12
   "1431:1420", "base(3, 1)", 12
   "1439:1432", "slope(3, 1)", 8
   "1451:1440", "breakpoint(3, 2)", 12
   "1463:1452", "base(3, 2)", 12
   "1471:1464", "slope(3, 2)", 8
   "1483:1472", "breakpoint(3, 3)", 12
   "1495:1484", "base(3, 3)", 12
   "1503:1496", "slope(3, 3)", 8
   "1515:1504", "breakpoint(3, 4)", 12
   "1527:1516", "base(3, 4)", 12
   "1535:1528", "slope(3, 4)", 8
   "1547:1536", "breakpoint(3, 5)", 12
   "1559:1548", "base(3, 5)", 12
   "1567:1560", "slope(3, 5)", 8
   "1579:1568", "breakpoint(3, 6)", 12
   "1591:1580", "base(3, 6)", 12
   "1599:1592", "slope(3, 6)", 8
   "1611:1600", "breakpoint(3, 7)", 12
   "1623:1612", "base(3, 7)", 12
   "1631:1624", "slope(3, 7)", 8

Retain fields of revision R
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision R (bnr_retain) appends four retain fields after the last coring
field, so its map is 624 + 128S bits long, 1,648 as built, and every field
above keeps its bit. The shadow chain has 1,648 flops: 1,648 shifts load the
map and 1,648 more bring it out at ring_out, bit 0 first. A host that loads
only the 1,632 bits of the earlier revisions leaves the first 16 bits of its
image in the retain fields and every other field 16 bits off, so the map
length must follow the revision.

.. csv-table:: Retain fields of revision R
   :header: "bits", "field", "width"
   :widths: 20 50 30

   "1635:1632", "retain(0)", 4
   "1639:1636", "retain(1)", 4
   "1643:1640", "retain(2)", 4
   "1647:1644", "retain(3)", 4

retain(p) is unsigned, in units of 1/16, and resets to 0. It gives back a
share of the detail that coring removes on plane p (Serrana-BNR
specification, section Revision R), and 0 gives revision B's output. The
retain fields belong to the coring's group: they are copied at the coring's
boundary together with the gains and profiles, so a stripe uses one value
of every coring field. When an update targets the next stripe of a
gap-free pair, the last quads of the old stripe are still in the coring as
the copy lands, and they leave with the old retain. The first quad of the
new stripe and every later one leave with the new retain. A pause at the
boundary moves the copy to the next edge that advances and changes nothing
in the output.

Memory self-test
----------------

In revision T a rising edge of mbist_start runs March C- over all 16 macros
(Serrana-BNR specification, section Revision T). Cycles below are counted
from cycle 0, the first cycle in which the port shows mbist_start at 1
after a cycle at 0, with the block idle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - cycle
     - seen at the ports
   * - 0
     - mbist_start rises; an in_sos with in_valid in this cycle or before is
       accepted, and the test then waits for the block to be idle
   * - 0 and 1
     - mbist_fail still shows the last test's result
   * - 1 to 5,128
     - in_valid is ignored, so an in_sos starts nothing; out_valid is 0
   * - 2 to 5,128
     - mbist_fail is 0 until a macro fails, then 1
   * - 5,129
     - mbist_done rises and mbist_fail is final; an in_sos is accepted
   * - f + 2
     - mbist_done falls, where f is the first cycle from 5,128 on with
       mbist_start at 0

A test requested while the block is busy runs as if cycle 0 were the cycle
in which the block becomes idle, 11W + 129 cycles after the last stripe's
in_eos (section Stream in), so mbist_done rises 11W + 5,258 cycles after
that in_eos. mbist_fail holds its value after
the test until the next test begins or a core reset. With mbist_start at 0
in cycle 5,128 mbist_done is 1 in cycle 5,129 alone. While a test waits for
the block to be idle, stripes are accepted as usual, so a stream without idle
cycles delays it; a drop or another rise of mbist_start meanwhile neither
cancels it nor asks for a second test. The macros' contents
are undefined after a test, and the next stripe is processed as after
power-up. In the other products these ports do not exist.

Ports in reset
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - while its domain is in reset
     - in the first cycle after the synchronised release
   * - in_* (core)
     - ignored
     - an in_sos starts a stripe, which is accepted whole; other beats are
       ignored until an in_sos
   * - out_* (core)
     - out_valid and the markers are 0
     - 0 until the first output quad of a stripe accepted after the release
   * - ring_in, ring_shift, ring_update (ring)
     - ignored
     - ignored while ring_busy is 1; ring_busy falls once the release has
       passed the synchroniser, and the first shift or update after that counts
   * - ring_out (ring)
     - bit 0 of the shadow chain, cleared at the third rising edge of ring_clk
       after the assertion
     - bit 0 of the shadow chain
   * - ring_busy (ring)
     - 1
     - 1 until the release has passed the two-flop synchroniser
   * - scan_out
     - 0 in mode func
     - 0 in mode func
   * - mbist_start (core)
     - ignored; a level held through the reset is no edge
     - a rise from the last reset cycle to this one is an edge, and the test
       begins in the next cycle unless an in_sos came in this one
   * - mbist_done, mbist_fail (core)
     - 0
     - 0 until a test ends or fails

The core reset synchroniser releases two core_clk edges after core_rst_n
rises, and the ring's two ring_clk edges after ring_rst_n rises. A reset of
one domain leaves the other running: a core reset keeps the shadow chain and a
pending update, and a ring reset keeps the active settings and the stream.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - coarse read of a word whose write is still buffered
     - the read returns the buffered data
   * - coarse reads of three readers in one cycle
     - never on one macro, by the fixed phases of the frame schedule
   * - a slot's next row written while its old row is still read
     - the writer trails the last reader by at least W - 72 cycles,
       so every read sees the old row
   * - update request while a stripe is in flight
     - each unit switches at its own boundary of the next stripe; the current
       stripe finishes with the old settings in every unit; a request still
       waiting when the block becomes idle is served then: every unit copies
       and ring_busy falls
   * - update request while idle
     - every unit copies at once
   * - ring_update and ring_shift at the same edge
     - the update is taken and the shift is not done
   * - ring_shift or ring_update while ring_busy is 1
     - ignored
   * - ring_rst_n while an update is pending
     - the request drops at once; units that already copied keep the new
       settings, the others keep the old ones; the shadow clears at the third
       rising edge of ring_clk after the assertion, after any copy in progress
       has finished
   * - core_rst_n while an update is pending
     - the core's copies are lost and the active settings reset to zero; the
       request stays, is seen in the first cycle after the release and is
       served by the first stripe, even one whose in_sos comes in that cycle
   * - core_rst_n after the ring has seen the acknowledge
     - the active settings reset to zero, or every unit copies the update
       again in the first cycle after the release if the core still sees the
       withdrawn request then; ring_busy falls once, when the handshake has
       ended, and the host sends the update again once it is 0
   * - in_sos on the port in the first cycle after the core reset's
       synchronised release
     - the stripe is accepted whole
   * - in_valid at 0 inside a stripe
     - the block freezes for one cycle; out_valid shows a gap of one cycle,
       later
   * - in_sos within 128 idle cycles after in_eos
     - the stripe starts as if it had followed at once
   * - a beat without in_sos within 128 cycles after in_eos
     - ignored, and counted as an idle cycle
   * - in_sos while a stripe drains after the hold, not on a period boundary
     - ignored, with the beats that follow it until an accepted in_sos
   * - update request while a stripe stalls
     - the core sees the request at once, but a unit copies only at its
       boundary, which a stall delays, so ring_busy stays 1 until the stripe
       has continued past the last unit's boundary
   * - a pause whose first frozen edge comes right after a unit's boundary
       of the target stripe
     - the unit copies at the next edge that advances, and the previous
       stripe keeps the old settings (releases 1.0 and 1.1: the bilateral
       or the coring copies at the frozen edge)
   * - ring_rst_n during a stall or a hold
     - the core sees the request drop two cycles later, as without a stall,
       and cancels every copy not yet made
   * - core_rst_n after the ring has seen the acknowledge
     - the request is already withdrawn; the active settings reset to zero
       and the host sends the update again
   * - scan_en at 1 in mode func
     - not allowed; clock gates open and flops shift
   * - mbist_start rises while a stripe is in flight (revision T)
     - the test waits until the block is idle, then runs
   * - mbist_start rises in the same cycle as an in_sos, or after it
       while the stripe is not yet idle (revision T)
     - the stripe is accepted whole, and the test follows its drain
   * - in_sos while a test runs (revision T)
     - ignored, with the beats that follow it until an accepted in_sos
   * - in_sos in the cycle in which mbist_done rises (revision T)
     - the stripe is accepted whole
   * - mbist_start falls while a test runs (revision T)
     - the test runs to its end; mbist_done is then 1 for one cycle
   * - mbist_start rises again while a test runs (revision T)
     - ignored
   * - core_rst_n while a test runs (revision T)
     - the test stops; mbist_done and mbist_fail are 0 and the macros'
       contents undefined; a start held through the reset starts nothing
   * - core_rst_n while a test waits for the block to be idle (revision T)
     - the request is dropped
   * - ring_rst_n while a test runs (revision T)
     - the test runs on and its result stands
