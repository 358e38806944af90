Serrana-BNR specification
=========================

Serrana-BNR is a multiscale Bayer noise reducer for the IHP SG13G2 process. It
sits between the stripe read DMA and demosaic of a machine-vision camera
processor. A 2048x2048, 12-bit frame arrives as vertical stripes of W Bayer
quads. The block splits each quad into four colour planes, builds a three-level
pyramid for each plane, denoises the two detail levels and rebuilds the image.
It takes and gives one 2x2 quad (48 bits) every cycle, with no backpressure on
either side.

The base revision runs at 132 MHz (7.575 ns). The routed base is later raised to
137 MHz (7.30 ns) by timing ECO rounds alone, so the RTL is pipelined for
7.30 ns from the start.
A 150 MHz grade is made the same way. Release 1.2 ships revision B of each,
which corrects when the units copy their settings (section Revision B).

This document is the specification. The ports and the ring register map are
listed in the interface description, and doc/design_review.rst keeps the plan
review. Where a number below is derived, the derivation is given once, here.

.. contents::
   :local:
   :depth: 1


Function
--------

The function is defined per stripe. A stripe is W quads wide and H quad rows
high. W is a multiple of 4 from 128 to 256 and H a multiple of 4 from 16 to 4096.
W can change only at a stripe that starts while the block is idle. Each quad
carries four 12-bit samples, one per plane.

.. list-table:: Quad bit order
   :header-rows: 1

   * - bits
     - plane
     - position in the 2x2 quad
   * - 11:0
     - 0
     - even row, even column
   * - 23:12
     - 1
     - even row, odd column
   * - 35:24
     - 2
     - odd row, even column
   * - 47:36
     - 3
     - odd row, odd column

Every plane is processed alone with its own settings, so the rest of this
section describes one plane. Sample (y, x) is row y, column x of the plane.
All arithmetic is on integers. "Round half up" means adding half of the divisor
before an arithmetic right shift, that is floor(v / 2^s + 1/2).

Borders
~~~~~~~

At every level, an index outside the stripe is mirrored without repeating the
edge sample: index -1 reads 1, -2 reads 2, N reads N-2 and N+1 reads N-3,
where N is that level's size in that direction. Each stripe is processed alone,
so its neighbours in the frame are never read.

CFA split
~~~~~~~~~

G0(y, x) = max(in(y, x) - black, 0), with black the plane's 12-bit black level.
G0 is H x W.

Reduce
~~~~~~

The reduce filter is the separable binomial (1 4 6 4 1)/16 in both directions
with 2:1 decimation, computed exactly and rounded once::

    G1(i, j) = ( sum over a, b in -2..2 of w(a) w(b) G0(2i+a, 2j+b) + 128 ) >> 8
    w(-2..2) = 1 4 6 4 1

G1 is H/2 x W/2. G2 is made from G1 by the same formula and is H/4 x W/4. The
vertical sum of five rows fits 16 bits and the full sum 20 bits, so no
intermediate rounding is needed and the result never exceeds 4095.

Expand of level 2
~~~~~~~~~~~~~~~~~

E2 is G2 brought to the size of G1, by row repeat vertically and linear
interpolation horizontally, with g = G2(n >> 1)::

    E2(n, j) = g(j/2)                           j even
    E2(n, j) = ( g((j-1)/2) + g((j+1)/2) + 1 ) >> 1   j odd

At the right edge, g(W/4) is mirrored to g(W/4 - 2). Rows are repeated rather
than interpolated because an interpolated E2 row needs the next G2 row, which
is produced four input rows later and would push the output past the twelfth
stored level-0 row.

Level-1 bilateral
~~~~~~~~~~~~~~~~~

The level-1 detail D1(n, j) = G1(n, j) - E2(n, j) is signed (13 bits). It is
never stored. The bilateral filter B1 works on a 3x3 window of D1 around the
centre c = D1(n, j), with the plane's 16-entry range table R (8 bits an entry)
and range shift s (4 bits)::

    for each of the nine neighbours d = D1(n+a, j+b), a, b in -1..1:
        index  = min( |d - c| >> s, 15 )
        weight = spatial(a, b) * R(index)        spatial = (1 2 1) x (1 2 1)
    sum_w = sum of the nine weights              at most 4080, 12 bits
    num   = sum of weight * d                    signed, within 25 bits

    B1 = 0                                       if sum_w = 0
    otherwise, with the reciprocal table below:
    lz    = leading zeros of sum_w in 12 bits    0 to 11
    norm  = sum_w << lz                          2048 to 4095
    r     = RECIP((norm >> 3) & 255)
    B1    = clamp( (num * r * 2^lz + 2^19) >> 20, -4095, 4095 )

    RECIP(i) = floor( (2^22 + D) / (2 D) ),  D = 4096 + 16 i + 7

RECIP holds 256 values from 256 to 511. It is the reciprocal of the middle of
each interval of norm, so B1 is within 0.28% of num / sum_w, before the final
rounding. The product num * r * 2^lz stays below 2^33 in magnitude, because
num is at most sum_w * 4095. The range index uses a shift rather than a
division by a local sigma, so the level-1 path reads no noise profile.

The level-1 result is R1(n, j) = clamp(E2(n, j) + B1(n, j), 0, 4095), 12 bits,
stored.

Expand of level 1 and recombination
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E1 is R1 brought to full size by bilinear interpolation at half-sample phase::

    V(y, j)  = 2 R1(y/2, j)                       y even
    V(y, j)  = R1((y-1)/2, j) + R1((y+1)/2, j)    y odd
    HV(y, x) = 2 V(y, x/2)                        x even
    HV(y, x) = V(y, (x-1)/2) + V(y, (x+1)/2)      x odd
    E1(y, x) = ( HV(y, x) + 2 ) >> 2

with R1 row H/2 mirrored to H/2 - 2 and column W/2 to W/2 - 2.

Noise profile and coring
~~~~~~~~~~~~~~~~~~~~~~~~

Each plane has NOISE_SEGMENTS segments, each with a breakpoint b (12 bits), a
base value v (12 bits) and a signed slope m (8 bits, two's complement). The
noise level at local mean e = E1(y, x) is::

    i     = the highest segment index with b(i) <= e, or 0 if there is none
    delta = max(e - b(i), 0)
    sigma = clamp( v(i) + ((m(i) * delta + 32) >>> 6), 0, 4095 )

Breakpoints need not be ascending. Segment 0 also serves every e below b(0).
The coring threshold is t = (k0 * sigma + 8) >> 4, with k0 an 8-bit gain in
units of 1/16, and the output sample is::

    d   = G0(y, x) - E1(y, x)
    out = E1(y, x) + sign(d) * max(|d| - t, 0)

The output lies between E1 and G0, so it needs no clamp. With k0 = 0 the output
equals G0 exactly, whatever the other settings are. The level-0 detail is
taken against the denoised base E1 rather than against up(G1), because
up(G1) would need 0.5 to 1 more coarse-bank read per cycle than the four coarse
macros can give. The level-1 result therefore acts only through E1, and the
residual G2 passes through unchanged.

Output stripe
~~~~~~~~~~~~~

The output stripe has the same W and H as the input stripe. Its quads leave in
raster order with the same markers as the input.

Stripes of a frame
~~~~~~~~~~~~~~~~~~

The read DMA cuts a frame into overlapping stripes, and each is processed
alone. Decimation counts from the stripe's first column, so two stripes agree
in their overlap only if their pyramids sample the same frame columns. Every
stripe must therefore start at a frame column that is a multiple of 4 quads,
the step of level 2. At W = 244, five stripes of a 1024-quad frame start at
quads 0, 196, 392, 588 and 780.

With that rule, two stripes give the same output in their overlap except
near either stripe's edge, where the border mirror of some level reaches. The
reach adds up from level 0. At the left edge, G1 column 0 reads mirrored
samples, G2 columns 0 and 1 read it, E2 columns 0 to 3 read those, the
bilateral widens that to R1 columns 0 to 4, and E1 reads R1 column 4 up to
quad column 9. At the right edge the same steps reach quad column W - 9. So the
first 10 and the last 9 columns of each stripe can differ from the frame's own
result, and the rest of the overlap must match exactly. The
block cannot see frame positions, so this rule binds the read DMA and is
listed in the interface description.


Schedule
--------

The block is a fixed schedule keyed to input rows. The schedule advances in
every cycle that carries a beat of the stripe being received, and stands
still in a cycle without one (see Idle cycles below). Input row p of a stripe
arrives in period p, which is the W advancing cycles [pW, pW + W) counted
from the stripe's first quad. Cycle x of period p is the cycle in which the
input register holds quad (p, x). The periods of consecutive stripes continue without
a gap when the next stripe follows at once, so stripe s + 1 fills while the
last rows of stripe s drain. Every unit's activity in a period belongs to one
stripe, because each activity of stripe s + 1 starts after the same activity of
stripe s has ended.

.. list-table:: Activities by period (rows of one stripe)
   :header-rows: 1

   * - activity
     - periods
     - rows
   * - level-0 write
     - p = 0 .. H-1
     - G0 row p into level-0 macro p mod 12
   * - level-0 reduce
     - even p = 2 .. H
     - G1 row p/2 - 1, from G0 rows p-4 .. p
   * - coarse window
     - 2m + 8 and 2m + 9
     - bilateral row B1(m), m = 0 .. H/2 - 1, and the level-2 reduce of G2(k) in
       window 0 (k = 0) and in window 2k - 1 for k = 1 .. H/4 - 1
   * - output
     - y + 10
     - output row y, y = 0 .. H-1, starting E1_DELAY cycles into the period

After the stripe's last input row and the hold that follows it (see Idle
cycles), the block keeps the period count running on its own until the last
output quad has left. Its last quad reaches the output register in cycle
E1_DELAY + 7 of period H + 10 (E1_DELAY + 8 in revision R and the products
built on it, whose coring has one more stage), and the block is idle from the
start of period H + 11 unless another stripe has started.

G2(0) is made in window 0, together with B1(0), which reads only G2(0). A
separate window for G2(0) in periods 6 and 7 would overlap the previous
stripe's last window (periods H + 6 and H + 7) when stripes follow back to back.
Each activity of a stripe then spans exactly H periods, so activities of
consecutive stripes never meet.

Stripe start
~~~~~~~~~~~~

A stripe starts with a quad that has in_valid and in_sos at 1. The block
accepts it when it is idle, or at a period boundary of the running schedule
while no stripe is being received. Idle samples do not count towards a
period (see Idle cycles), so the next stripe may follow within GAP_HOLD idle
cycles of the previous stripe's last quad, or a whole number of periods after
the hold, or at any time once the block is idle. Any other in_sos is ignored,
together with the beats that follow it until an accepted in_sos. A stripe
started when the block is idle takes its W from row 0: in_eol marks its last
quad. A stripe that starts while the previous one drains must have the same W.

Once a stripe is accepted, every beat with in_valid at 1 is its next quad,
whatever its markers, until the quad that ends it. The stripe's last row is
the row whose quad at column W - 1 has in_eos at 1. The other markers are not checked. The block
gives the output markers from its own counts: out_sos with quad (0, 0),
out_eos with quad (H - 1, W - 1), out_sol at column 0 and out_eol at column
W - 1.

Idle cycles
~~~~~~~~~~~

The read DMA may leave cycles without a beat, inside a stripe and between
stripes. The schedule then stands still. A sample of the input register is
idle in these cases:

* while a stripe is being received (from its accepted in_sos up to its quad
  with in_eos), a sample with in_valid at 0;
* after a stripe's last quad, each of the first GAP_HOLD = 128 samples that
  does not start the next stripe, whether or not a stripe is still draining.
  A beat in this time without in_sos is ignored and counts as idle.

The edge after an idle sample is frozen: the core's gated clock does not
pulse, so the schedule and the data path keep their values and no macro is
accessed. The input and output registers, the hold count and the settings
unit run on the free clock (see Clocking). out_valid and the output markers
are 0 in the cycle after a frozen edge. A gap-free stream freezes nothing.

An in_sos up to GAP_HOLD + 1 cycles after in_eos therefore starts the next
stripe exactly as if it had followed at once. Without it, the schedule runs
on after GAP_HOLD idle samples and the previous stripe drains. Its last quad
leaves 10W + 209 cycles after its in_eos, and the block is idle from
11W + 129 cycles after the in_eos. The next in_sos must then wait until the
block is idle, or come at a period boundary of the draining schedule, as the
rule above allows. An in_sos at any other time is ignored, together with the
beats that follow it until an accepted in_sos. The block shows no sign of
such a stripe other than its missing output, since it has no status
port. Inside a stripe a stall may last any number of cycles, and the block waits
for the next beat.

The coarse windows are back to back, each 2W cycles long, so the bilateral is
loaded 100% (W/2 columns of four plane samples in 2W cycles). In window 2k - 1
the level-2 reduce reads G1 rows 2k - 2 .. 2k + 2. G1(2k + 2) is produced in
period 4k + 6, the first period of that same window, at two cycles a column,
so it stays ahead of the window's four cycles a column.

Latency
~~~~~~~

Output row y needs R1 rows up to (y + 1) / 2. The worst row is y = 4k + 1,
which needs R1(2k + 1) from the window of periods 4k + 10 and 4k + 11. It leaves
in period 4k + 11, so it trails the production of R1(2k + 1) by W +
E1_DELAY cycles less the window's pipeline. Columns advance twice as fast at
the output as in the window, so the last column binds, and E1_DELAY below is
the least value that keeps that read behind the write.

A quad sampled at the input in cycle x of period p reaches the coring stage
in cycle x + E1_DELAY of period p + 10 and the output register eight cycles
later. Its latency is the same for every quad, and it is derived with the
constants below.

The level-0 bank limits E1_DELAY. At period p the bank holds rows p
(written), p-1 .. p-4 (reduce taps on even p), p-5 .. p-9 (waiting), p-10
(output) and, for the first E1_DELAY - 6 cycles, the tail of p-11, which is
read 6 cycles ahead of the coring stage. Row p + 1 takes the macro of row
p - 11 in the next period, so twelve macros hold all of that while
E1_DELAY - 6 <= W, that is E1_DELAY <= W + 6.

.. list-table:: Schedule constants (package bnr_pkg)
   :header-rows: 1

   * - name
     - value
     - meaning
   * - G1_DELAY
     - 10
     - G1(n, j) reaches the coarse bank's write port in cycle 2j + G1_DELAY of
       period 2n + 2
   * - WINDOW_LEAD
     - 2
     - window m requests column f of its G1 rows in frame WINDOW_LEAD + f of
       period 2m + 8, so that G1(2k + 2) is written before it is read
   * - BILATERAL_PIPE
     - 9
     - cycles from a bilateral sample to its R1 value
   * - E1_DELAY
     - 72
     - E1(y, x) and G0(y, x) meet at the coring stage in cycle x + E1_DELAY of
       period y + 10
   * - coring pipeline
     - 8
     - cycles from the coring stage to the output register
   * - GAP_HOLD
     - 128
     - idle cycles after a stripe's last quad during which the schedule waits
       for the next in_sos

E1_DELAY is the earliest value that keeps the output's R1 reads behind the R1
writes: R1(m, j) is pushed in cycle E1_DELAY - 15 + 4j of period 2m + 8, and
output row 2m - 1 reads the last columns of R1(m) one period later, at twice
the column rate. It follows from the other constants as
4 WINDOW_LEAD + 52 + BILATERAL_PIPE rounded up to a whole frame, which gives
72 for any bilateral pipeline of 9 to 12 cycles. The level-0 bank caps it at
W + 6, so it has 62 cycles of margin at W = 128.

The latency of every quad is therefore 10W + 81 advancing cycles. Counted in
clock cycles, from the edge that samples it at the input to the edge that
samples it at the output, it is 10W + 81 plus the number of frozen edges
strictly between those two edges. With a gap-free stripe followed at once by
the next, that is 10W + 81 cycles, and the slack against 12W + 24 is
2W - 57 cycles: 199 at W = 128 and 455 at W = 256. The last stripe before a
pause adds at most GAP_HOLD = 128 frozen edges, which leaves 2W - 185 cycles:
71 at W = 128 and 327 at W = 256. Only stalls inside a stripe can take a
quad past 12W + 24, and those are contention at the input.

Level-0 bank
------------

Twelve macros hold one G0 row each, quad x at address x. The row of a period
goes to macro n mod 12, where n is a running count of periods that goes on
across stripes, holds and drains and is cleared only by the core reset. A
count that restarted with each stripe would put the next stripe's row 0 into
the macro of a row that the previous stripe still has to output. In one cycle a macro serves at most one access. In period p the accesses are
one write (row p), four reduce reads on even p (rows p-4 .. p-1, each at the
column being written), and one output read (row p-10, or p-11 during the first
E1_DELAY cycles). These rows lie in different macros, so the bank never
conflicts. Every macro's read data is captured by 48 flops next to its pins,
and all selection happens in the next cycle, because the read access takes
5.34 ns at the slow corner and leaves about 1.1 ns at 7.30 ns.

The reduce reads mirrored rows at the top and bottom edges as the border rule
gives: G1(0) takes rows 2, 1, 0, 1, 2 in period 2, and G1(H/2 - 1) takes rows
H-4, H-3, H-2, H-1, H-2 in period H, which is either the next stripe's first
period or a drain period.


Coarse bank
-----------

Four macros hold the G1, R1 and G2 rows. A word is one quad (four 12-bit
planes). The bank has room for seven rows of W/2 words and two G2 rows of W/4
words: 7 x 128 + 2 x 64 = 1024 words at W = 256, exactly four macros.

Memory map
~~~~~~~~~~

Every row is interleaved over the four macros by column. Column c of a row
lies at word (slot base + c >> 2) of macro (c + offset) mod 4, where the offset
depends on the row:

.. list-table::
   :header-rows: 1

   * - row kind
     - offset
     - slot base
   * - G1 row n
     - n mod 4
     - 32 x slot (slot 0 .. 6)
   * - R1 row m
     - 2m mod 4
     - 32 x slot (slot 0 .. 6)
   * - G2 row k
     - k mod 4
     - 224 + 16 x (k mod 2)

n, m and k count from each stripe's top. Whole-row placement in one macro fails
(R1 in the review): at W = 256 one macro would need about 310 accesses in 256
cycles. With the interleave, any column of five consecutive G1 rows hits the
four macros as {2, 1, 1, 1}, and columns c, c + 1 (c even) of two consecutive R1
rows, or of rows m and m - 2, hit each macro exactly once.

Slot pool
~~~~~~~~~

G1 and R1 rows share seven slots, each with a tag (kind, stripe parity, row mod
16), handed out lowest first from a free list in the cycle before a row's first
word is pushed. A G1 row is released once the last window that reads it has
issued its last read, in cycle 4 WINDOW_LEAD of the period after that window.
An R1 row is released during the period in which its last reading output row
starts, and its slot is not handed out again before the next period, so the
next row can be written behind that last read, column by column. The writer then trails the reader by at least
W - E1_DELAY cycles, more than the four columns that share a word group.

Releasing an R1 row at the start of its last reading row would be enough for
back-to-back stripes, but not when the next stripe starts an odd number of
periods later. Its G1 rows are then allocated in those odd periods, take the
slot just released, and the G1 writer, at two cycles a column, overtakes the
output's R1 reads (W = 128, H = 36, a gap of one period: output row 29 reads
R1(14) after G1(0) of the next stripe has overwritten it). The cycle-level
check covers gaps of 0 to 11 periods.

Steady state uses five G1 and two R1 slots: G1(n) lives from period 2n + 2 to
early in period 2n + 12, and R1(m) from period 2m + 8 to output row 2m + 1.
At the bottom of a stripe the mirror keeps R1(H/2 - 2) alive until output row
H - 1 while the next stripe's R1(0) is written from period H + 8. Three R1 rows
are then live. The last G1 row of the stripe is released early in period H + 8,
because no window H/2 exists, and its slot takes the next stripe's R1(0). Fixed roles would need 4.5W words and fail above W = 224
(R2 in the review).

Frame schedule and access pick
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Coarse accesses are grouped in frames of four cycles, aligned to the period
(frame f holds cycles 4f .. 4f + 3, phase t = cycle mod 4). The readers load
the requests of frame f at the end of cycle 4f + 1 and hold them for four
cycles. The read of phase t is routed to its macro in cycle 4f + 2 + t, picked
in cycle 4f + 3 + t, and reaches the macro pins in the cycle after the pick.
Its data is at the reader in cycle 4f + 6 + t, from the capture flops at the
macro or, for a read that hits the write buffer, from the buffer entry.

.. list-table:: Reads in a frame (alpha = macro of the first G1 lane's word)
   :header-rows: 1

   * - reader
     - requests a frame
     - macro in phase t
   * - window G1 lanes
     - rows b .. b+4 (three in even windows) of column f
     - lane t in phase t on macro alpha + t; lane 4 in phase 2 on macro alpha
   * - output R1 lane
     - columns c, c + 1 of one or two R1 rows
     - the word on macro alpha + t + 1
   * - window G2 lane
     - at most one word
     - phase 1 on macro alpha, phase 2 on alpha + 1, phase 0 on the others

In a frame without window G1 requests alpha is 0. Output row y asks for
columns 2P and 2P + 1 in frame (E1_DELAY - 16) / 4 + P of period y + 10. The
G2 lane of window m asks for word g >> 1 in frame WINDOW_LEAD + 2 + g
(g = 0 .. W/2 - 1), of G2((m - 1) >> 1) for even g and, in even windows, of
G2(m / 2) for odd g. Window 0 reads no G2 row. The last frames of both window
lanes fall into the next window's first frames.

The three readers never meet on one macro in one phase. In every phase, a
macro without a read commits the oldest entry of its write buffer. The access
pick of each macro is therefore two compares and a four-way address mux, and
completes in one cycle.

Writes go through a four-entry associative buffer per macro. The G1 writer
pushes in phases 0 and 2, the R1 writer in phase 1 and the G2 writer in phase
3, so one push reaches the buffers per cycle. G1(n, j) is pushed two cycles
after it arrives, and G2(k, i) in cycle 4 WINDOW_LEAD + 27 + 8i of the first
period of the window that makes it. A push is seen by the pick from the next
cycle on. A read whose address matches a buffered entry takes that entry's
data and leaves its macro idle, so nothing is committed there in that cycle.
A buffer never holds one address twice.

Slots change hands at fixed cycles. A G1 row takes its slot one cycle after
its first word arrives, and an R1 row one cycle before its first push. These
are different cycles of every period, so one row at most takes a slot in a
cycle. The lowest free slot is taken, and a release in the same cycle is not
seen. A window looks up its G1 rows by tag in cycle 2 of its first period, and
an output row its R1 rows in cycle 2 of its period. Lane 4 of a five-lane
window m >= 1 reads G1(m + 3), which is still being written, and takes that
row's slot from the G1 writer as the request is routed. Window m releases
G1(m - 1), and in the stripe's last window also G1(m), in cycle
4 WINDOW_LEAD of period 2m + 10, when its last reads of them are picked.
Output row y releases the R1 rows that it reads last in cycle E1_DELAY - 12 of
period y + 10. That is after both allocation cycles of the period, so a
released R1 slot is taken again only in a later period.

The model follows these cycles and checks port use, buffer depth, slot
occupancy, the level-0 rotation and that every read returns the last word
written to its address, for W = 128 to 256 in steps of 4, H = 16, 20, 32, 36
and 64, stripes back to back, gaps of 1 to 11 periods and restarts after idle.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - core_clk
     - 7.575 ns base, 7.30 ns after the ECO
     - the data path, the 16 macros, the active settings
   * - ring_clk
     - 40 ns
     - the shadow chain and the update handshake

The two clocks are asynchronous. Clock gates are instances of the kit's
sg13g2_slgcp_1 behind a wrapper, with scan_en as test enable. Both resets are
active low, asserted asynchronously and released through a two-flop
synchroniser of their own clock. Behind the input register, the core runs on
a gated copy of core_clk that stops at frozen edges (see Idle cycles).

Core reset alone
~~~~~~~~~~~~~~~~

core_rst_n clears the data path, the schedule and the active settings to their
defaults (all zero, which makes the output equal to G0). out_valid is 0 during
the reset and until the first output quad of the next stripe. The reset also
clears the hold count, so the schedule clock runs while the block is idle.
Input beats are ignored until the first in_sos that is on the port in the
first cycle after the synchronised release or later, and a stripe whose in_sos
is on the port in that first cycle is accepted whole. The shadow settings and
a pending update request live in the ring domain and are kept. The core's
request synchroniser has no reset, so it keeps following the request during
the core reset. A pending request is therefore seen in the first cycle after
the release, while the block is still idle, and every unit copies in that
cycle. The first stripe after the release uses the new settings, even when
its in_sos is on the port in that first cycle.

A request is pending from the update until the ring sees the acknowledge,
and the ring withdraws it then. A core reset that clears the acknowledge
before the ring has seen it leaves the request pending, so the core copies
again in the first cycle after the release. A core reset after the ring has
seen the acknowledge resets the units that had copied to the defaults. The
core's request synchroniser still shows a withdrawn request for up to two
core cycles, so a core that leaves reset within that window copies once
more, while idle, and raises its acknowledge again until it sees the request
at 0, at most three core cycles after the withdrawal. The ring holds
ring_busy at 1 for two ring cycles after it withdraws the request, so that
acknowledge can only reach the ring while ring_busy is still 1 (three core
cycles are 22.7 ns at 7.575 ns, against a ring cycle of 40 ns). ring_busy
therefore falls once, when the handshake has ended, and rises again only with
the next ring_update or ring_rst_n. A core reset during an update ends with
the new settings in every unit or with the defaults in every unit, so the
host should send the update again once ring_busy is 0. A repeated update
copies the same settings once more and does no harm.

Ring reset alone
~~~~~~~~~~~~~~~~

ring_rst_n drops a pending update request at once. It must stay low across
at least one rising edge of ring_clk, so that the shadow clear below samples
it.
ring_busy is 1 from the assertion until the release has passed the ring
synchroniser, so the host knows when shifts count again; the first shift after
ring_busy falls is taken. The core sees the request fall within two core
cycles, even while the schedule is frozen, and withdraws its acknowledge, so
the acknowledge is 0 again long before ring_busy can fall. The
shadow chain is cleared synchronously at the third rising edge of ring_clk
after the assertion, so a core copy that has already begun finishes with the
old shadow. The core sees the request drop two core cycles later and cancels
the copies it has not made. The active settings keep their values. A stripe
whose units had partly switched keeps that mix: units that copied use the new
settings from their boundary on, the others keep the old ones until a later
update.


Settings ring
-------------

The settings load over a shift chain of shadow flops on ring_clk (ring_in
to ring_out) and are copied into active flops in the core. The register map is
in the interface description. Every unit keeps its own active copy:

.. list-table::
   :header-rows: 1

   * - unit
     - fields
     - copies at
   * - CFA split
     - black levels
     - the first input quad of the stripe
   * - bilateral
     - range shifts and range tables
     - the start of the stripe's first window (B1(0))
   * - coring
     - gains k0 and noise profiles
     - the stripe's first output quad

An update is taken when ring_update is 1 at a ring clock edge with ring_busy
at 0. The request crosses to the core through a two-flop synchroniser. Each
unit copies at its own boundary of the first stripe that starts after the core
sees the request, so every stripe uses one set of settings in each unit, and
stripes stay back to back. If no stripe is in flight when the core sees the
request, every unit copies at once. A request still waiting when the block
becomes idle is served then: every unit copies and ring_busy falls. The core
acknowledges after the last copy, and ring_busy falls once the acknowledge has
crossed back and been withdrawn, a four-phase handshake. The ring keeps
ring_busy at 1 for two ring cycles after it withdraws the request. In normal
operation the returning acknowledge is still seen in those two cycles, so the
hold adds no time; it matters only after a core reset (see Core reset alone). The core's side of it
(the request synchroniser, the copy state and the acknowledge) and the clock
gates of the active settings run on the free core clock, not on the schedule
clock. A dropped request is
then seen two cycles later even while the schedule is frozen.

A unit copies only at an edge that advances the schedule, or while the block
is idle. Its boundary comes from the schedule clock and holds through a
frozen edge, so a copy at that edge would be seen one edge early, by the
previous stripe's last quad in the coring or its last sample in the
bilateral. A stripe start is always an advancing edge, so the black levels
need no extra term. A stall before a unit's boundary delays its copy and
with it the fall of ring_busy. Shifts are ignored while ring_busy is 1, so
the shadow is stable while the core reads it. Releases 1.0 and 1.1 miss this
rule for the bilateral and the coring (see Revision B), and revision B of
each speed grade keeps it.


Scan
----

Every flop is a scan flop, in eight chains, each within one clock domain. In
mode shift, scan_en and scan_mode are 1 and both clocks run at 40 ns from the
tester. In mode func both are 0. scan_out is gated with scan_mode, so it is
constant in func. While scan_mode is 1 the internal resets follow their ports
directly, bypassing the synchronisers. The chains are inserted and stitched
after the floorplan by the flow, and the scan ports stand in the RTL with their
outputs tied low. After mode shift the shadow chain holds what the scan left in
it, until a load or a ring reset in mode func.


Floorplan and clocking
----------------------

The macros block Metal1 to Metal4, so the floorplan is built around them. They
stand in six rows of three, each row 3 x 596.48 um of macros and two aligned
gaps of 130 um, in facing pairs around three west-east channels of logic:

.. list-table::
   :header-rows: 1

   * - from north
     - content
     - orientation
   * - row 1
     - three level-0 macros
     - R0, pins down into the north channel
   * - north channel
     - six level-0 macros' capture flops and read select, the coring tables and
       the four noise lookups
     -
   * - rows 2 and 3
     - six level-0 macros, back to back
     - MX (pins up), R0 (pins down)
   * - spine
     - input, CFA split, level-0 write and reduce, the line scheduler, expand,
       coring and output
     -
   * - rows 4 and 5
     - three level-0 macros, then two coarse macros and logic in the east slot
     - MX, R0
   * - south channel
     - the coarse macros' access pick and write buffers, the level-2 reduce and
       the bilateral with its settings
     -
   * - row 6
     - two coarse macros and logic in the east slot
     - MX, pins up

Data flows west to east. Stream in sits on the west edge and stream out on
the east edge, both within the spine's height. The ring, the clocks, the
resets and the scan ports sit on the south edge, in the two gaps of row 6.
Signals use Metal2 to Metal5 (Metal1 carries the rails and cell pins), and
north-south signals cross the macro rows only in the gaps.

Outline
~~~~~~~

The outline was derived from the synthesized netlist at NOISE_SEGMENTS = 8 of
the signed-off base (run 8 in runs/) and is frozen with it. Counting every flop as its scan twin, the standard cells take
1,232,747 um2 at placement start, and the 16 macros 1,133,598 um2. At 53%
starting utilisation of the core less the macros, the core is
1,133,598 + 1,232,747 / 0.53 = 3,459,536 um2, and at 1.6:1 it is
2352.96 x 1474.20 um (3,468,734 um2, rounded up to the site and row grids,
which leaves 52.8%). That is wider
than a row of three macros with two gaps (2049.4 um, 2069.4 um with the edge
space), so the rows are centred and leave columns of logic at both edges.

Channel heights come from the cell area that the floorplan stage assigns to
each channel by instance name, not from an even split, so that every channel
starts near the same utilisation of its assigned area:

.. list-table::
   :header-rows: 1

   * - channel
     - cell area assigned by name (um2)
     - height (um)
     - starting utilisation
   * - north
     - 197,401
     - 105.84
     - 61.5%
   * - spine
     - 552,356
     - 355.32
     - 60.8%
   * - south
     - 482,990
     - 240.36
     - 59.6%

Synthesized gates have flat names (such as ``_064301_``), so by name nearly
all of them fall to the default channel, the spine (review item S1). The north figure is
therefore the north channel's flops alone as scan flops (197,358 um2 of
flops, within 43 um2), the south figure is the south channel's flops and the
few gates named in its units, and the spine figure is its own flops and
every unnamed gate of the block (364,448 um2 of them). The north and south
heights thus follow their flops, not their logic, and the figures stay as
frozen with the base.

The channels start above 53% because the gaps, the east slots of rows 5 and 6
and the edge columns count as core but hold few cells. About 640 nets cross
rows 2 and 3 between the north channel and the spine: the north macros' read
data, write data and addresses, and the lookups' round trip. At 130 um a gap
gives about 325 Metal2 and Metal4 tracks after the routing adjustments, so the
gaps are kept free of cells. With 100 um gaps holding cells, global routing
overflowed by 6,460 tracks, 5,355 of them on Metal2 in the gaps.

The flops that drive a macro's inputs or capture its read data are kept in a
strip along its pin edge, because the read access leaves about 1.1 ns at
7.30 ns and a capture flop placed far away lost about 1 ns to the wire.

Since the base was signed off, the outline, the channel heights, the macro
places and orientations and the pin ranges are fixed figures of the layout
settings, so the base's floorplan no longer moves when synthesis does. The
floorplan stage still derives the outline and the channel heights from the
netlist, prints both sets, and stops if a macro place or pin range that the
rows imply differs from the frozen one. The floorplan check holds every
placed and routed layout to these figures:

.. list-table:: Frozen floorplan
   :header-rows: 1

   * - item
     - figure
   * - die
     - 2373.12 x 1496.88 um (3,552,276 um2), core inset 10.08 um west and east and 11.34 um south and north
   * - core
     - 2352.96 x 1474.20 um
   * - macro rows, lower edge (um)
     - row 1 1357.02, row 2 1134.00, row 3 994.14, row 4 517.86, row 5 381.78, row 6 22.68
   * - macro columns, west edge (um)
     - 161.76, 888.48 and 1614.72 (rows 5 and 6 use the first two)
   * - orientations
     - rows 1, 3 and 5 R0, rows 2, 4 and 6 MX
   * - stream in and stream out pins
     - west and east edges, 648.04 to 983.36 um
   * - ring and reset pins
     - south edge, 768.32 to 878.32 um (west gap of row 6)
   * - core_clk and scan pins
     - south edge, 1494.80 to 1604.80 um (east gap of row 6)

The level-0 macros alternate between the north and spine channels in index
order (even indices north), and the coarse macros 0 and 1 stand in row 5 and
2 and 3 in row 6. The pin ranges lie within the spine's height and the gaps of
row 6, less the 10 um halo. The die area is bounded by the specification's
limits between 3,540,000 and 3,560,000 um2.

Power grid
~~~~~~~~~~

Metal1 rails follow the rows. TopMetal1 (vertical) and TopMetal2 (horizontal)
straps of 2.2 um at a 75.6 um pitch carry the supply over the whole core, and
2.0 um Metal5 stripes at a 20 um pitch cross every macro's Metal4 VDD!,
VDDARRAY! and VSS! pins and join TopMetal1. The macros' periphery and array
supplies both join the core supply.

Clocking
~~~~~~~~

core_clk reaches about 12,000 flops, the clock gates of the active settings
and the 16 macros. All of them sit behind one schedule clock gate, which is
closed at a frozen edge (see Idle cycles), except the core reset
synchroniser, the input and output registers, the hold count and the
settings unit with its handshake and active settings, which run on the free
clock. Its enable comes from the input register
and a few schedule flops through about five gates, so it has most of a cycle.
Its tree is built with at most eight sinks a buffer, the kit's fanout limit,
so it is about six levels deep. ring_clk reaches the
1,641 flops of the shadow chain and the handshake. The macros are balanced
with the flops that capture their read data.


Size and timing budgets
-----------------------

The requirements plan about 32,000 placed standard cells. The first synthesis
gave about twice that at every value of NOISE_SEGMENTS, so the parameter is
set to 8, the value that comes nearest, and the planned size is corrected to
about 63,000 placed cells:

.. list-table:: First synthesis, slow corner (run 1 in runs/)
   :header-rows: 1

   * - NOISE_SEGMENTS
     - synthesized cells
     - flops
     - cell area, no macros (um2)
   * - 8
     - 53,895
     - 13,336
     - 1,033,618
   * - 16
     - 59,168
     - 15,384
     - 1,164,876
   * - 20
     - 61,565
     - 16,408
     - 1,227,865

One segment costs about 640 cells in all four planes, with its shadow and
active flops. The block holds 13,336 flops at 8 segments: 3,264 for the
shadow and active settings, about 1,800 in the coarse bank (capture flops and
write buffers), about 1,500 in the window's G1 delay line and D1 columns,
about 1,300 at the level-0 macros and in the reduce, about 1,400 in the coring
pipelines and 1,230 in the bilateral. Placement adds about 8,000 cells:
buffers for the kit's fanout limit of 8 and for timing, and 1,934 tie cells
for the macros' constant pins and the constant reset pins of flops without a
reset, grouped eight pins a tie.

Timing
~~~~~~

At the slow corner (1.08 V, 125 C) with 5% derates and a setup uncertainty of
3% of the period, a stage is budgeted at about 20 cell levels. A flop's
clock-to-output of 0.38 ns and setup of 0.34 ns leave about 6.0 ns of logic at
7.30 ns, about 0.24 ns a level. The SRAM read path (5.34 ns at slow, 5.6 ns
with the derate) ends at the capture flops beside each macro, with about
1.1 ns to spare. The macros' inputs have hold requirements of up to 1.0 ns at
slow and 0.4 ns at fast, so their drivers need delay cells near the pins, and
hold is checked at both corners.

Synthesis targets 7.30 ns, so that the base keeps margin for the ECO rounds;
layout and sign-off of the base use 7.575 ns.

Throughput
~~~~~~~~~~

A 2048x2048 frame is 1024 quad rows in five stripes of W = 244 (see Stripes of
a frame), so at one quad a cycle it takes 5 x 244 x 1024 = 1,249,280 cycles.
The workload run of the testbench reports the block's sustained rate as
quads_per_cycle, the output quads over the cycles from the first output quad
to the last output quad of the last stripe that the next stripe follows within
the hold (its in_sos up to GAP_HOLD + 1 cycles after the in_eos, see Idle
cycles). The stream runs on past the end of that window, so the window holds
no end cost. The end of a stream costs a fixed number of cycles whatever H is,
so we give it per frame and keep it out of the rate. Over the workload's three
stripes of 32 rows the hold alone would take 128 of 23,552 cycles (0.54%),
against 0.01% of a frame. A next stripe within the hold costs only the idle
samples before it, at most 128. A frame that nothing follows ends when its
last quad leaves, 10W + 209 cycles after its last in_eos (see Latency). That
is the hold and the last stripe's latency of 10W + 81 cycles, 2,649 cycles at
W = 244.

.. list-table:: Frame rate of a 2048x2048 frame at W = 244
   :header-rows: 1

   * - end of the frame
     - cycles
     - end cost
     - fps at 7.575 ns
     - fps at 7.30 ns
     - fps at 6.66 ns
   * - next frame follows at once
     - 1,249,280
     - 0
     - 105.67
     - 109.65
     - 120.19
   * - next frame at the end of the hold
     - 1,249,408
     - 0.01%
     - 105.66
     - 109.64
     - 120.18
   * - no next frame, to the last output quad
     - 1,251,929
     - 0.21%
     - 105.45
     - 109.42
     - 119.94

Every case meets 105 fps at 7.575 ns and 109 fps at 7.30 ns. The sign-off
goal frame_rate_fps rounds the frame to 1.25 million cycles, so it reads
800 / period (ns) times quads_per_cycle, which gives 105.61 and 109.59 fps at
one quad a cycle. The 150 MHz grade's goal reads 120.12 fps the same way. A
streamed frame meets 120 fps at 6.66 ns, but a lone frame counted up to its
last output quad reaches 119.94 fps, because its end cost of 0.21% is more
than the grade's margin of 0.16%.

Registers kept by the register policy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis keeps every register as the RTL writes it, so that the register
and equivalence checks can pair the netlist's registers with the RTL's by
name. Only registers that nothing reads are removed. The policy therefore
also keeps registers that are constant or that repeat another register, which
a synthesis free to remove and join registers would not build.

We counted them by synthesizing the RTL at NOISE_SEGMENTS = 8 a second time
with the same script and constraints, less the keep policy, and comparing the
registers that each netlist keeps, by name. The netlist as built keeps 13,674
registers and the free one 13,482. Each of the 192 that the free netlist lacks
falls into one of four kinds: a register without a reset that can only ever
load one value, a register equal to another one in every cycle, one that
holds another's complement, and one that nothing needs once the constants are
known.

.. list-table:: Registers kept only by the policy
   :header-rows: 1

   * - unit and registers
     - constant
     - equal
     - complement
     - unread after
     - all
   * - coarse bank, the expand's and the window's read requests
       (addresses, lanes, valid, read and release flags)
     - 17
     - 49
     - 4
     -
     - 70
   * - coarse schedule and window, the window's cycle flags, row parity and
       the level-2 reduce's push address and history
     - 3
     - 10
     -
     -
     - 13
   * - bilateral, single bits of the weight, numerator, scaled and product
       rows
     - 32
     -
     -
     - 3
     - 35
   * - coring, the E1 line stage that the four lookups copy, and the
       boundary flag
     -
     - 49
     -
     -
     - 49
   * - level-0 bank, the reduce taps' lane registers and the output flag
     -
     - 25
     -
     -
     - 25
   * - all
     - 52
     - 133
     - 4
     - 3
     - 192

Every one of them is an sg13g2_dfrbpq_1 of 48.99 um2 in the synthesized
netlist, 9,406 um2 in all, and becomes an sg13g2_sdfrbpq_1 of 63.50 um2 with
scan, 12,193 um2 in all, or 0.9% of the final cell area of run 8. They also
lengthen the scan chains by 192 flops. The free netlist as a whole has 1,726
fewer cells and 24,519 um2 less cell area. Beyond the registers, that counts
their next-state logic, the logic that the constants simplify and any other
difference of mapping between the two runs.

This is an open area item. The RTL is frozen and is not changed for it, and
the base and the ECO revision keep these registers.


RTL freeze
----------

The RTL is frozen at commit f613287, after the first whole sign-off run on
the routed GDS (run 7 in runs/) in modes func and shift, with coverage and
mutants at their bars and every check passing but record, which waits for a
run made with --record. From here on an RTL change needs a reason from a
report, a review or a failing test, and its commit names that reason.

One such change followed: the schedule clock gate and the hold after a
stripe's last quad (commit 1c54afd), for the idle-cycle case V1 of the second
plan review, with the settings unit on the free clock (commit 246530d) after
the review of that change. The outline then followed from the new netlist,
whose 55,152 synthesized standard cells take 1,232,747 um2 at placement start
with every flop counted as its scan twin. The netlist frozen at f613287 had
given a die of 2372.16 x 1493.10 um (3,541,872 um2), 0.3% less. The base was
signed off on that outline (run 8 at commit 895a19d), and its floorplan has
been frozen since (see Outline).


ECO revision
------------

The ECO revision runs the core at 137 MHz (7.30 ns). It is made from the
routed base by timing ECO rounds alone, so its function, floorplan, macros,
pins, power grid and clock tree are the base's. Its constraints are the
base's with the core period set to 7.30 ns. Port delays keep their values in
ns. The setup uncertainty stays at the base's 0.227 ns, which is 3.1% of
7.30 ns, because every target other than the clock stays as it is.

Start database
~~~~~~~~~~~~~~

No database is committed, so make rebuilds the base from its RTL and scripts,
and the first round reads the routed base of the same make run (build/final).
Each round extracts the wires of the database it reads as sign-off does: with
the kit's extraction rules and the technology LEF's via resistances, which
are ten times those that the platform's RC settings leave in the database and
cost about 40 ps on the worst setup path. The
rebuild is exact: the final DEF of run 8 and those of two later clean builds
at eight threads have the same SHA-256 (432b4b89...), the frozen floorplan
included.

Limits of a round
~~~~~~~~~~~~~~~~~

A round may resize, add or move standard cells only. The base holds 66,856
standard cells besides fill, so a round may touch (add, resize, move or
remove) at most 3% of them, 2,005 cells, and may move none more than 20 um.
No macro, pin, supply wire or clock tree cell may change, and the netlist
must stay equivalent to the base's. Fill is taken out before the repairs and
placed again after routing, so it is not counted.

Each round is one script in eco/. It reads the database before it (round 1
the routed base) with its extracted wires at the slow and fast corners,
repairs setup at the slow corner by sizing, buffering and swaps of like pins,
and hold at both corners. Every unchanged cell is then put back where it
stood and locked, so that legalisation moves only new and resized cells. The
nets whose pins changed lose their wires and are routed again, first
globally and then in detail, with antenna repair until clean. The round ends
with fill and its own database, netlist, SPEF and GDS.

Margins at 7.30 ns
~~~~~~~~~~~~~~~~~~

The RTL was synthesized for 7.30 ns, so the routed base already meets the
ECO's clock: on sign-off's wires it has +0.331 ns of setup at 7.30 ns and the
slow corner. Its thinnest margin is hold at the fast corner, +0.047 ns at an
SRAM input with the 50 ps uncertainty in, and +0.064 ns at the flops. Round 1
therefore repairs hold at both corners to 0.06 ns. The repair also pads ends
that already meet that margin, so it raised the worst fast-corner end to
+0.102 ns with about 1,000 cells touched, half the 3% that a round may touch.
No round may reduce the hold slack at the SRAM inputs or at the flops at
either corner.

The rounds are logged in runs/ (ECO rounds) with their setup and hold
figures and the cells they touched.

150 MHz grade
-------------

The grade runs the core at 150.2 MHz (6.66 ns), which at one quad a cycle
gives 120.1 fps for a 2048x2048 frame (see Throughput). It is a third
revision, made from the frozen base by timing ECO rounds under the limits of
the ECO revision, and signed off by its own configuration. Port delays keep
their values in ns, and the setup uncertainty stays at 0.227 ns, 3.4% of
6.66 ns. A stream input then has 6.66 - 2.9 - 0.227 = 3.53 ns inside the
block and a stream output 3.13 ns.

The first round reads the routed base, not the ECO revision. Every cell that
the grade touches is then counted against the base, whose routed DEF is the
start of the grade's frozen checks, and none of its share goes to the ECO
revision's hold padding, which the grade does not need.

On sign-off's wires the routed base misses 6.66 ns by 0.309 ns on 8 ends,
with a TNS of 1.09 ns. Every failing end lies behind the coarse bank's read
data: capture_hit of a coarse macro drives the 96 select inputs of its read
data mux through a tree of 1x buffers about four deep, and the mux gates and
the lane muxes behind them drive wires of 60 to 190 fF from 1x cells. The
base's repair left them, as they met 7.575 ns. The first round therefore
sizes up the four trees and gives every cell on a path with under 0.5 ns of
slack whose output slew exceeds 0.5 ns a stronger size, or a 4x buffer where
its family has no larger size or the cell is a register. A base cell keeps
its place, so a size is taken only where it fits the free sites beside the
cell.

Hold is independent of the period. The base has one end under the ECO
revision's margin of 0.06 ns (an SRAM data input at +0.047 ns, fast corner),
and the grade's hold repair pads only ends under that margin. The stronger
drivers also speed some short paths, and no round may leave the hold at the
SRAM inputs or at the flops under the base's figures at either corner
(SRAM inputs +0.126 ns slow and +0.047 ns fast, flops +0.235 and +0.064 ns),
so ends that come within 20 ps of those figures get a buffer. The grade's
rounds are logged in runs/ (ECO rounds).

Revision B
----------

Revision B corrects the settings copies of every released revision, and
release 1.2 ships it for each speed grade: bnr_b at 132 MHz, bnr_eco_b at
137 MHz and bnr_150_b at 150 MHz. Ports, pins, latency (10W + 81), throughput,
port budgets, floorplan and clock tree are those of the released revisions.

The defect
~~~~~~~~~~

The settings unit runs on the free clock, but the coring's boundary flag is
a schedule-clock flop and the bilateral's boundary (its first sample's valid
and first flags) comes from schedule-clock flops too. Both stay at 1 through
a frozen edge, and the bilateral and coring copies of releases 1.0 and 1.1
have no advance term. Take W = 128, stripes s and s + 1 back to back, and an
update pending whose target is s + 1. The first quad of s + 1 enters the
coring's line at edge E0 and the boundary flag rises, while the last quad of
s stands in the stage whose lookups read the settings. If the input pauses
so that E1 is frozen, the coring copies at E1, and at the next advancing edge
the lookups take the last quad of s with the new gains and profiles. The
bilateral's boundary has the same form, with the last sample of s in the
stage before the one that reads the range tables. The black levels copy at a
stripe start, which always advances, and are not affected.

Fix
~~~

The bilateral and coring boundaries into the settings unit are each gated
with advance, the schedule clock gate's enable, so a copy comes only at an
edge that advances or while the block is idle. In the netlist this is one
AND gate on each boundary flop's output, and no flop. The layout adds a 4x
buffer that drives the advance branch (see Layout), so each revision B
touches three cells.

The fix is made first by a script on the base's synthesized netlist, which
gives revision B's golden netlist. The equivalence checker proves it equal to
the patched RTL, and it is files.synth of all three revision B
configurations, so sign-off's equivalence check compares two netlists that
differ only by the layout's buffers and sizes. A fresh synthesis of the
patched RTL would differ in structure everywhere.

Layout
~~~~~~

The same script applies the change to each released final database. It
reads the database with its wires extracted as sign-off extracts them, adds
the three cells beside their fan-in, reconnects the nets, and places the new
cells with every existing cell locked. Only the six nets whose pins changed
are routed again, globally and then in detail, with antenna repair, before
fill and extraction.

The advance driver (an a22oi_1 beside the line scheduler) already drives two
long wires at a slew of 0.85 ns, and the boundary flops sit about 400 um away
at the west end of the spine. With a 2x buffer on a third branch the new path
to the coring's clock gate missed 6.66 ns by 0.128 ns. The 4x buffer that now
takes over every load of the driver brings its output slew to 0.15 ns, and
the worst new path has +0.551 ns at 6.66 ns. Sizing up the inverters at the
far end of that path instead rerouted two wires of 2 mm and lowered the fast
corner's hold at two SRAM inputs by 1 ps, under the released figures.

Each revision B must keep the limits of an ECO round against its start: at
most 3% of the base's 66,856 cells (2,005) touched, no cell moved more than
20 um, and no macro, pin, supply wire or clock tree cell changed. Hold at the
SRAM inputs and at the flops may not fall below the released revision's
figures at either corner, and every net whose connections change must reach
one of the new cells.

Square derivative
-----------------

The square derivative, bnr_square, is revision B's function laid out afresh
for a chip that gives the block a square slot. It is a new implementation
from RTL to GDS at 137 MHz (7.30 ns), with no ECO rounds, and every target of
the base stands except the clock and the outline: setup uncertainty is 3% of
the period (0.219 ns), the port budgets and pin sides are the base's in ns,
and the die lies between 3,510,000 and 3,580,000 um2 at an aspect of 0.95 to
1.05. Ports, clocks, modes, latency (10W + 81) and throughput are revision
B's. The released revisions, their scripts and their final DEFs do not
change; the square's settings (flow/square/settings.tcl) are read over the
base's by every stage that the two share.

Outline
~~~~~~~

Synthesis of the patched RTL at 7.30 ns gives 55,535 cells. At placement
start, with every flop as its scan twin and the synthesis buffers left out,
the cells take 1,235,788 um2, so the core is
1,133,598 + 1,235,788 / 0.53 = 3,465,273 um2, which is
1861.44 x 1859.76 um on the site and row grids (53.1%). With the base's
core inset the die is 1881.60 x 1882.44 um, 3,541,999 um2. A row of three
macros with two gaps (2049 um) does not fit that width, so the macros stand
two to a row with one central gap of 130 um, in eight rows that face four
west-east channels, A (north) to D (south). The macro block is
2 x 596.48 + 130 = 1322.96 um wide, and the rest of the width goes to a west
and an east column of logic over the whole height.

.. list-table:: Rows from north to south
   :header-rows: 1

   * - rows
     - macros
     - orientation
   * - 1 and 2, around channel A
     - level-0 macros 0 and 1 (west), 6 and 7 (east)
     - R0 (pins down), MX (pins up)
   * - 3 and 4, around channel B
     - level-0 macros 8 and 9 (west), 2 and 3 (east)
     - R0, MX
   * - 5 and 6, around channel C
     - level-0 macros 4 and 5 (west), 10 and 11 (east)
     - R0, MX
   * - 7 and 8, around channel D
     - coarse macros 0 and 2 (west), 1 and 3 (east)
     - R0, MX

Rows 2 and 3, 4 and 5, and 6 and 7 stand back to back, 20 um apart. A
level-0 macro goes to channel (index / 2) mod 3, so any four consecutive
rows of the reduce use at most two macros of one channel. Within a channel,
macros whose index modulo 4 is 0 or 1 take the west slots. Synthesis ORs the
read data of neighbouring macros (0 with 1, 2 with 3) for the output select,
and each reduce lane takes every fourth macro, so this way the lanes and the
pairs of each half close before they meet in channel B.

Regions
~~~~~~~

Each region is sized from its own cells at one utilisation. Synthesized
gates have flat names, so the floorplan stage gives each gate to the
register, macro or output port that its output reaches first, walking the
fan-in cones back from every data input level by level. A cone of logic thus
goes with the stage that captures it, and only 18 um2 of cells reach
nothing. Flops and macros go by unit: the level-0 bank, its reduce and
control to channel B (a macro's capture and input flops to the macro's
channel), the coarse bank, write buffers, level-2 reduce, window and expand
to channel D, the bilateral with its settings and its D1 feed to the west
column, coring with its lookups, its active settings and its shadow to the
east column, and the input, black levels, line scheduler, ring control and
resets to the west column.

.. list-table:: Regions of the square at placement start
   :header-rows: 1

   * - region
     - cells (um2)
     - size (um)
     - planned utilisation of its rows
   * - west column
     - 405,869
     - 307.20 wide
     - 73.5%
   * - east column
     - 302,607
     - 231.28 wide
     - 73.5%
   * - channel A
     - 15,497
     - 79.38 high
     - 19.7%
   * - channel B
     - 143,793
     - 238.14 high
     - 49.8%
   * - channel C
     - 15,404
     - 79.38 high
     - 19.6%
   * - channel D
     - 352,600
     - 432.62 high
     - 64.6%

The columns share the width that the macro block leaves (538.48 um less the
10 um halos) in proportion to their cells. The channels share the height that
the eight rows, the three 20 um spaces and the 10 um edge spaces leave
(829.52 um) by their cells, with two floors. A channel holds at least the
fences along both of its macro rows and 16 rows between its halos
(79.38 um), which binds A and C. Channel B is the level-0 hub: the four
lanes, the taps and the output select meet there, and about 610 nets cross
its middle from west to east. Metal3 and Metal5 give 3.2 tracks per um of
height after the routing adjustments, and the channel's own cells take about
a fifth of them, so B stands at least 610 / 3.2 / 0.8 = 238 um high. Channel
D takes the rest.

The columns plan above the channels because the coring, its tables and its
lookups belong beside each other and the output, and the bilateral beside
its settings. The placer moves some of their cells into the ends of A, C and
D, which lie next to the columns. Planned and placed cell area by region
after the first placement of this floorplan (run 18):

.. list-table:: Planned and placed cell area
   :header-rows: 1

   * - region
     - planned (um2)
     - placed (um2)
     - placed utilisation of its rows
   * - west column
     - 405,869
     - 385,469
     - 68.8%
   * - east column
     - 302,607
     - 291,032
     - 69.6%
   * - channel A
     - 15,497
     - 34,020
     - 33.6%
   * - channel B
     - 143,793
     - 182,253
     - 57.7%
   * - channel C
     - 15,404
     - 43,344
     - 41.0%
   * - channel D
     - 352,600
     - 371,928
     - 65.1%

Departures from the first cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first cut of the plan placed the coring shadow in channel A, took the
level-0 macros in index order within each channel, and gave every channel
its height from its cells alone. Its global route overflowed by 1,984 (run
18). Four changes followed from the reports, each with its reason:

- The gap between the macro columns carries the level-0 bank's read data,
  write data and addresses between channels A, B and C, about 370 nets across
  each pair of back-to-back rows. It holds no cells, so Metal2 there needs no
  room for pin access, and global routing keeps Metal2 at Metal4's share
  (0.15) in the gap's strips and at the base's 0.65 elsewhere. At 130 um the
  gap has 271 tracks on each of Metal2 and Metal4 at the 0.48 um pitch, so it
  now offers 2 x 271 x 0.85 = 460 tracks for those 370 nets, where the base's
  share on Metal2 left 325. The gap keeps the base's width, since a wider one
  would come out of the columns, which already plan at 73.5%.
- The level-0 macros stand west or east by index modulo 4, as above. In
  index order, the output select's pairs and every lane crossed the middle of
  channel B.
- The coring shadow is planned in the east column. The placer kept it beside
  the active copies that load from it, 1,056 wires, and only 2,310 um2 of its
  76,640 um2 landed in channel A, which took the bilateral's cells instead.
  A and C fall to their floor.
- Channel B has the floor derived above. At 189 to 200 um it overflowed on
  Metal3 and Metal5 in its middle.

The bilateral with its settings and D1 feed stands in the west column, as
the plan allows, so that channel D stays at 433 um. Expand and its window
stay in D beside the bank, and before the clock tree stage's repair every
combinational cell between the bank's read-data registers and expand's lane
registers, and every buffer of the capture_hit trees, whose output slew is
over 0.5 ns at the slow corner takes a stronger size up to 4x or a 4x buffer
(review item S3).

Pins, power and clocks
~~~~~~~~~~~~~~~~~~~~~~

Stream in lies on the west edge beside channel B (1175.84 to 1396.16 um),
whose level-0 bank it feeds first, and stream out on the east edge beside
channel C (839.42 to 900.98 um), between the bank's G0 and the coarse E1.
The ring, ring_clk and the resets lie on the south edge below the west
column (20.08 to 307.28 um), and core_clk and the scan ports below the east
column (1650.24 to 1861.52 um), never below a macro. The power grid is the
base's: TopMetal1 and TopMetal2 straps over the core and Metal5 stripes over
every macro's supply pins. The clock trees are built by the base's stage,
with the macros balanced with their capture flops. The pin order is in the
square derivative's pin order table.

Revision R
----------

Revision R adds per-plane detail retention to the 132 MHz product. Strong
coring at high gain flattens fine texture together with the noise, so each
plane gets a setting that gives back a fraction of the detail that the
level-0 coring removes. The revision is bnr_retain, made from revision B's
final base database (bnr_b) by a scripted functional ECO, and it is signed
off at 7.575 ns with every target of the base. Ports, pins, outline,
throughput and port budgets are the base's. The map grows by 16 bits and
the latency by one cycle.

Function
~~~~~~~~

Each plane p has a 4-bit unsigned setting retain(p) in units of 1/16, from
0 to 15, reset 0. With d = G0 - E1 and t the plane's coring threshold as in
Noise profile and coring::

    m    = min(|d|, t)
    kept = (m * retain(p) + 8) >> 4
    out  = E1 + sign(d) * (max(|d| - t, 0) + kept)

m is the part of the detail that coring removes, and kept is its retained
share, rounded half up. Since kept <= m, the output still lies between E1
and G0 and needs no clamp. retain(p) = 0 gives revision B's function
exactly, so every case of the released bench is still valid with the retain
fields at 0. The threshold can exceed 12 bits (up to 4095 x 255 / 16), so m
is taken against t saturated to 4095, and a threshold of 4096 or more gives
m = abs(d).

Two samples of one plane with t = 40 show the three usual settings. In the
first the detail is inside the threshold (E1 = 970, G0 = 1000, d = 30, so
m = 30), and in the second it is outside (E1 = 1000, G0 = 900, d = -100, so
m = 40 and revision B's output is 940).

.. list-table:: Worked example, t = 40
   :header-rows: 1

   * - retain
     - kept, d = 30
     - out, d = 30
     - kept, d = -100
     - out, d = -100
   * - 0
     - 0
     - 970
     - 0
     - 940
   * - 8
     - (240 + 8) >> 4 = 15
     - 985
     - (320 + 8) >> 4 = 20
     - 920
   * - 15
     - (450 + 8) >> 4 = 28
     - 998
     - (600 + 8) >> 4 = 38
     - 902

Settings and copy timing
~~~~~~~~~~~~~~~~~~~~~~~~

The four retain fields join the coring group at the end of the map (bits
1632 + 4p to 1635 + 4p at NOISE_SEGMENTS = 8), so every released field keeps
its bit. The map is 624 + 128 x NOISE_SEGMENTS bits, 1,648 as built, and the
shadow chain has 16 more flops at its ring_in end. The retain fields are
copied with the gains and profiles: at the coring's boundary of the target
stripe, only at an edge that advances (as in revision B), or at once while
the block is idle. Their active flops belong to the coring group's active
copy and are clocked by its clock gate. A ring reset clears the shadow
fields and a core reset the active ones, as for every other field.

The lookups read the coring settings in one stage, two cycles after a quad
enters the coring, but the retained detail is formed six cycles later. At a
gap-free stripe boundary the coring holds quads of both stripes, and the
copy lands while the last quads of the old stripe are still in the lookups.
Each quad therefore samples retain(p) in the same stage and at the same
edge as its lookup samples gain and profile, and the value travels with the
quad. Every quad uses the retain of the settings set that gave its
threshold, so a stripe never mixes two sets.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The coring's last stage, from the threshold and magnitude registers to the
output registers, has about 6.6 ns of logic time at 7.575 ns after the
flop's clock-to-output (0.40 ns), setup (0.34 ns) and the setup
uncertainty, or about 26 levels at 0.25 ns a level. The minimum, a 12 x 4
product with its rounding and a 12-bit add come to about 35 levels, so the
revision adds one schedule-clock stage before the output registers and splits
the arithmetic across the two stages.

.. list-table:: Coring stages of revision R
   :header-rows: 1

   * - stage
     - registers
     - logic into the next stage
   * - line 1 and 2
     - E1 and G0 lines, boundary flag
     - lookups read the settings, retain(p) is sampled
   * - lookup 1 to 5
     - lookup stages, retain line
     - segment select, sigma, threshold
   * - threshold
     - threshold, magnitude, sign, retain line
     - revision B's soft threshold (the base value), min of magnitude and
       saturated threshold
   * - retain (new)
     - base value, m, sign, retain
     - one sum and shift
   * - output
     - out_quad and markers (free clock)
     -

The base value is revision B's output, G0 - t or G0 + t when abs(d) > t and E1
otherwise. The output stage forms::

    out = (16 x base + m x retain + 8) >> 4     for d >= 0
    out = (16 x base - m x retain + 7) >> 4     for d < 0

which equals base + kept and base - kept exactly, since
ceil((x - 7) / 16) = floor((x + 8) / 16) for every integer x. The sum is
one carry-save tree of the four partial products and the base, and one
adder, about 20 levels. The threshold stage keeps revision B's compare and
adder beside a 12-bit compare and select, also about 20.

A quad reaches the output registers one cycle later than in revision B, so
revision R's latency is 10W + 82 cycles gap-free, against the bound of
12W + 24. The bench's latency slack at W = 244 falls from 303 to 302 cycles.
The output registers stay the free-clock port registers, so out_valid and
the markers keep their meaning, and throughput is unchanged.

Netlist and layout
~~~~~~~~~~~~~~~~~~

Revision R's golden netlist is revision B's golden netlist with the new
cells spliced in by a script. The changed registers' fan-in cones are taken
from small syntheses of the three changed units (ring, settings, coring), cut
at registers and the units' inputs, and connected by register and net name.
The retain stage's base value is revision B's output, so those registers
take the cones that fed the output registers in revision B. The equivalence
checker proves the result equal to the patched RTL, and it is files.synth
of bnr_retain, so sign-off's equivalence check compares two netlists that
differ only by the layout's buffers and sizes.

The layout round on bnr_b's final database places the new cells in free
sites beside their fan-in and fan-out with every existing cell locked, and
routes only new and changed nets. The retain stage and the last marker flops
stand in a box around the output registers at the east edge, so the long
wires between the threshold registers and the output registers fall in the
threshold stage, which has the margin. The new flops are scan flops. The 16
shadow flops join the ring-clock chain, and the core-clock flops are spread
over the seven core-clock chains so that these stay within one flop of each
other, each group linked through one link east of the macro rows. Each new
flop joins a leaf of its own clock that has at most seven sinks and stands
beside it, or a new leaf cell, a copy of an existing leaf's buffer or
inverter driven from that leaf's input net, so that the kit's fanout limit of
8 and the clock pin slew limit hold and the new flops see as many stages as
their neighbours. No existing clock-tree cell changes or moves. The round is
limited as revision B's: at most 2,005 instances touched against the released
base (revision B's three included), no existing cell moved more than 20 um,
and no macro, pin or supply wire changed.

Revision R at 137 MHz
---------------------

bnr_retain_eco is revision R's function at 137 MHz (7.30 ns), for a camera in
the 108 fps sensor mode that wants retention. Its RTL, golden netlist, model,
bench and cases are revision R's, and it is made from revision R's final
database by timing ECO rounds under the rules of the 137 MHz revision. Every
target of the 137 MHz revision holds: 7.30 ns with 0.227 ns of setup
uncertainty (3.1% of the period), hold with 50 ps at the slow and fast
corners, the same port delays in ns, shift at 40 ns, 109.6 fps at one quad a
cycle and the latency of revision R (10W + 82 cycles gap-free).

The rounds may touch 25 instances. Against the released base's 66,856, the
line may touch 2,005 (3%), and revision B and revision R's round 1 used
1,980. Each round counts every cell that it adds, removes, resizes or moves
against revision R's final DEF, and moves none more than 20 um. Function,
floorplan, macros, pins, supply grid and clock tree stay as they are, so
only sizes, buffers, inverter pairs and swaps of like pins may differ.

Revision R's retain stage is its worst setup end, with +0.346 ns at 7.575 ns
in sign-off, so it keeps +0.346 - 0.275 = +0.071 ns at 7.30 ns. The rounds
and the hand-off views time on the extraction that sign-off runs, since the
router's own reads that stage 70 ps slower (run 26). A round repairs only
setup ends under +0.05 ns at the slow corner and hold ends under 0, by named
cells, and no stock repair with a margin runs. Round 1 found none, so
bnr_retain_eco is revision R's final layout with a second sign-off at
7.30 ns: one layout serves both clocks, with timing views of its own at each.
Sign-off's frozen check refuses a start equal to the final layout, so
bnr_retain_eco's frozen table starts from revision B's base database, as
bnr_retain's does, and the comparison with revision R's final DEF stands for
a table on revision R's layout.

Low-power derivative
--------------------

bnr_lp is revision R's function at 137 MHz (7.30 ns) in a layout of its own,
built from RTL for power, that drops into the slot of bnr_retain_eco: the
base's outline, pins and pin order, macro rows, channels and supply grid,
and timing views whose insertion delay stays within 0.05 ns of
bnr_retain_eco's. Every target of the 137 MHz retention product holds, with
0.227 ns of setup uncertainty. Its RTL is revision R's with one more patch
(``flow/lp/rtl.patch``), applied after revision B's and revision R's; the
bench, cases and model are revision R's.

Power is judged on two windows of the workload, at the typical corner in
func. While streaming (first input quad to last output quad) the limit is
110 mW, and while idle (reset to the first input quad, which holds the ring
load) it is 15 mW. bnr_retain_eco takes 127.61 and 88.50 mW on them (run 29),
because nearly every flop is clocked in every cycle, whether it loads or
not, and the schedule clock runs on once the block has drained.

Idle stop
~~~~~~~~~

The schedule clock gate opens only for an edge that advances the schedule of
a running grid or starts a stripe: its enable is advance AND (NOT idle OR
stripe_start), where idle is the period grid at rest (grid_run at 0). In
revision R the enable is advance alone, which is 1 while idle, so the whole
schedule is clocked with nothing to do. Nothing else changes: the hold count,
the input and output registers and the settings unit stay on the free clock,
and the edge that samples an accepted in_sos pulses as before, so a stripe
started while idle enters exactly as in revision R.

This restates two statements of the sections Idle cycles and Core reset alone
for bnr_lp. Once the block is idle, from the start of period H + 11 unless
another stripe has started, every edge is frozen until an accepted in_sos, as
after an idle sample. After a core reset the schedule clock stays stopped
until the first accepted in_sos, instead of running while the block is idle.
The registers behind it keep the values that they had when it stopped (the
reset values where they have a reset), and no output depends on them before
a stripe has filled them. Settings copies while idle are made by the
settings unit on the free clock and are unchanged.

out_valid and the output markers are unchanged cycle for cycle. out_quad is
defined only while out_valid is 1. While out_valid is 0 it shows what the
stopped pipeline holds, which may differ from revision R's out_quad in the
same cycle; a top must not read it then.

Clock gates by register group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers that hold in some advancing cycles while streaming have a clock
gate of their own, the wrapper around sg13g2_slgcp_1 with scan_en as test
enable. Each gate takes core_clk, the same level as the schedule gate, with
advance AND the group's load condition as its enable, so gated clocks never
cascade. The condition is revision R's own load condition of the group, or,
where revision R loaded every cycle, the cycle in which the value is used
later: a read capture loads only in the cycle that returns a read, and the
write data and hit registers only for a commit or a buffer hit. Each enable
leaves its launching flop in the cycle before the gated edge and reaches the
gate's latch while core_clk is low, and sign-off times it at 7.30 ns with the
gate's own insertion delay.

.. list-table:: Gated register groups, with the load fraction over the 26,107
   advancing cycles of the workload's running schedule
   :header-rows: 1
   :widths: 34 7 7 36 10

   * - group
     - gates
     - flops
     - enable, besides advance
     - load fraction
   * - level-0 read capture
     - 12
     - 576
     - the macro returns a reduce or output read
     - 0.220
   * - level-0 row write data
     - 4
     - 192
     - a G0 quad is written to the macro row
     - 0.224
   * - coarse write buffer entries (address and data)
     - 16
     - 896
     - a push into the entry, or a commit that shifts it
     - 0.122
   * - coarse read capture
     - 4
     - 192
     - the macro returns a read that missed the buffer
     - 0.417
   * - coarse hit data
     - 4
     - 192
     - a picked read hits the buffer
     - 0.000
   * - coarse hit data, late
     - 4
     - 192
     - the read of the cycle before hit the buffer
     - 0.000
   * - coarse write data
     - 4
     - 192
     - a commit
     - 0.126
   * - window lanes
     - 5
     - 240
     - a read returns for the lane
     - 0.168
   * - window tails
     - 1
     - 84
     - the column stage's plane 0
     - 0.250
   * - window frame requests
     - 1
     - 63
     - the frame tick
     - 0.250
   * - window request descriptor
     - 1
     - 25
     - the request step starts
     - 0.002
   * - detail G2 holds, A and B
     - 2
     - 96
     - a G2 word returns for the source
     - 0.077
   * - detail G2 tail
     - 1
     - 36
     - a shift of plane 0
     - 0.112
   * - detail source planes, A and B
     - 8
     - 192
     - a shift of that plane into that source
     - 0.105
   * - expand lanes
     - 4
     - 192
     - an R1 word returns for the lane
     - 0.168
   * - expand vertical sums
     - 1
     - 208
     - phase 2 of the frame
     - 0.250
   * - expand frame requests
     - 1
     - 52
     - the frame tick
     - 0.250

That is 73 gates over 3,620 flops. The bench's other runs reach the hit
registers, which the workload does not. With the schedule gate (6,876 flops),
the three settings gates (1,648) and the shadow gate (1,648), 13,792 of the
13,979 flops are behind a gate; the rest, on the free clock, are the stream
registers, the hold count, the synchronisers and the spare flops. The
fractions are counted by ``make lp-load-fractions`` and are equal on
revision R's RTL and the low-power RTL.

Equivalence
~~~~~~~~~~~

The low-power RTL is not equivalent to revision R's by a register-matched
proof: the macros' clock pins and the registers behind the schedule gate see
edges in revision R that they do not see while idle, and the gated registers
hold other values in cycles whose value is not used. The equivalence checker
ends in a difference (``make equivalence-lp-retain``; 4,771 points differ,
the first the clock pin of a level-0 macro). The evidence that the function
is revision R's is therefore the locked bench on the low-power RTL and on its
netlists, with mutants and coverage as sign-off runs them. The synthesized,
placed and routed netlists are proved equal to the low-power RTL.

Layout
~~~~~~

The floorplan is the base's, by the base's scripts: outline, macro rows and
orientations, channels (north 105.84 um, spine 355.32 um, south 240.36 um),
pins and supply grid. The low-power netlist has 1,231,988 um2 of cells with
flops counted as scan flops, which starts at 52.8% of the 2,335,136 um2 that
the macros leave free in the core of 2352.96 x 1474.20 um, against revision
R's 54.1%. The floorplan check holds the derivative to 52.8% plus or minus
one point.

Before the tree is built, each clock gate moves to the centroid of the
registers that it clocks, and the tree builder starts each gated branch
there with the base's settings (leaves of eight, skew limit 1.0 ns). Setup is
repaired to the bar and hold to 0, with no margin. After detailed routing a
power recovery stage times the routed database on the wires as sign-off
extracts them, sizes cells down on paths with slack where setup stays at
+0.05 ns or more, mends hold to 0 on the same wires, and routes the changed
nets again.

Spare cells
~~~~~~~~~~~

The layout carries 72 spare groups for a later metal-only change, 576 cells
or 0.87% of the instances. A group is one each of sg13g2_nand2_1,
sg13g2_nor2_1, sg13g2_inv_1, sg13g2_mux2_1, sg13g2_a21o_1 and sg13g2_buf_1,
whose inputs a tie-low cell of the group holds and whose outputs are open, and
one sg13g2_sdfrbpq_1. The groups stand on the free standard-cell area,
picked by farthest-point spreading on a 20 um grid outside macros, halos,
fences and blockages, so neighbouring groups are 150 to 280 um apart (median
170 um). They are fixed after detailed placement, and the gates are kept out
of every repair.

Every flop must be a scan flop in a chain, so each spare flop is one: D tied
low, reset released by a tie-high cell, scan enable from the nearest branch
of the scan_en tree and its clock from core_clk, where the tree builder gives
it a nearby leaf (about 6 uW each while clocked). The stitch takes them in
like any other flop, and the chains stay balanced within one flop (1,760 and
1,761 on core_clk). ``make lp-spare-report`` lists each group's place and its
flop's chain and position; the positions are these:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - chain
     - positions of the spare flops, from scan_in
   * - 0
     - 6, 62, 86, 110, 132, 156, 819, 994, 1048, 1097, 1241, 1358, 1436, 1470,
       1515, 1567
   * - 1
     - 441, 988, 1531
   * - 2
     - 50, 170, 207, 249, 568, 987, 1023, 1125, 1165, 1261, 1270, 1303, 1490,
       1732
   * - 3
     - 393, 483, 587, 667, 739, 887, 932, 992
   * - 4
     - 43, 204, 996, 1048, 1514, 1591, 1657
   * - 5
     - 123, 187, 764, 837, 859, 913, 1090, 1288, 1520
   * - 6
     - 96, 130, 297, 633, 688, 736, 853, 915, 1043, 1075, 1139, 1407, 1534,
       1747, 1755
   * - 7
     - none (ring_clk)


Revision T
----------

bnr_mbist is bnr_lp's function (revision R at 137 MHz with the low-power
design and spare cells) with a memory self-test of the 16 macros, laid out
afresh in the released slot with three more pins. Scan reaches the flops
around a macro but not its 12,288 bit cells, so without it a part with a
faulty array passes production test. The test runs in mode func at the
functional clock, from the tester or from the camera's own controller. Its
RTL is bnr_lp's with one more patch (``flow/mbist/rtl.patch``), applied
after revision B's, revision R's and the low-power patch.

Test sequence
~~~~~~~~~~~~~

The test is March C- over the 256 words of every macro, all 16 macros in
step, one operation a cycle:

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - element
     - addresses
     - operations on each word
     - operations
   * - 0
     - up
     - write 0
     - 256
   * - 1
     - up
     - read 0, write 1
     - 512
   * - 2
     - up
     - read 1, write 0
     - 512
   * - 3
     - down
     - read 0, write 1
     - 512
   * - 4
     - down
     - read 1, write 0
     - 512
   * - 5
     - up
     - read 0
     - 256

It runs twice, first on a solid background, where 0 is a word of zeros, and
then on a checkerboard, where 0 is a word whose bits alternate (bit i is
i mod 2 at even addresses) and is inverted at odd addresses. 1 is the
inverse of 0. That is 5,120 operations at each macro, 2,560 reads and 2,560
writes, which detect stuck-at, transition, address-decoder and inversion
coupling faults between neighbouring words.

The test takes 5,129 cycles from the rising edge of mbist_start to
mbist_done, 37.4 us at 7.30 ns: one cycle for the start register, one for
the decision, one to launch the sequencers, 5,120 operations and six cycles
until the last read's compare is in the result. The port timing is given
in the interface (Serrana-BNR interface, section Memory self-test).

Start and priority
~~~~~~~~~~~~~~~~~~

The test starts on a rising edge of mbist_start, a cycle at 1 after a cycle
at 0, where the cycle at 1 is the first cycle after the core reset's
synchronised release or later. The start register samples the port without
a reset, so a level held through a core reset is no edge, and a rise in the
first cycle after the release is one. The request waits until the block is
idle (the period grid at rest, as in section Idle cycles) and begins in the
first such cycle in which the input register holds no in_sos. An in_sos on
the port in the same cycle as the edge, or before it, is therefore taken
first and the test follows the stripe's drain. From the cycle in which the
test begins until it ends the stream input is refused, so an in_sos then is
ignored with the beats that follow it, and out_valid stays 0. A rising edge
while a test runs is ignored. While a test runs the block counts as idle for
the settings, so an update is copied at once.

A drop of mbist_start in mid-test stops nothing: the test runs to its end,
mbist_done is then 1 for one cycle and mbist_fail holds the result. A core
reset stops the test at once and clears both outputs, and the macros'
contents are then undefined. A ring reset leaves the test running.

After a test the macro contents are undefined, which the block already
tolerates after power-up: a stripe that starts while the block is idle
reads only words written since its start. Entries still in the coarse write buffers when a test
begins are committed while it runs and their writes are lost, which is
harmless for the same reason.

Structure
~~~~~~~~~

The control (``bnr_mbist_control``) sits in the spine; the placer puts it
toward the west edge, beside the input register that it blocks. It holds
the start register, the request, the running flag and the two output
registers, and sends one registered launch net to the three channel
sequencers (``bnr_mbist_sequencer``): one in the north channel for the six
even level-0 macros, one in the spine for the six odd ones and one in the
south channel for the four coarse macros. The three run the same sequence in
step from the same launch. Each sends its operation as an enable, a write,
an 8-bit address and two word bits, which form a 48-bit word at the macro
(bit i takes the first bit for even i and the second for odd i), so the
word never crosses a macro row. Back to the control go only each channel's
busy and fail bits, so the test adds three nets across rows 2 and 3 (launch,
busy and fail of the north channel).

Each macro's operation is selected by the channel's busy flag in front of
the registers that drive its pins: the request registers of a level-0 macro
and the registered access pick of a coarse macro. The select is static for
the whole test and sits before the pin registers, so the register-to-pin
paths do not change, and the access pick keeps one cycle with one more mux
level in front of its registers. The level-0 write data registers are shared
by three macros of two channels and take their test word from the spine's
sequencer, which is in step with the north's.

A test read returns two cycles after its operation leaves the sequencer:
one cycle in the pin registers and one in the macro. The macro's own read
capture then loads it, and in the next cycle the compare stage of that
macro (``bnr_mbist_compare``) compares the capture with the expected word
that followed the read and sets the macro's sticky fail flag on any
difference. The compare masks the capture outside test reads, so that it
does not toggle while streaming. A channel's fail bit is the OR of its
flags, and mbist_fail is the OR of the channel bits.

Macro access
~~~~~~~~~~~~

The test reaches each macro through its functional port, so every test
access is timed by the same Liberty arcs as a functional one, at speed. The
macros' own BIST port stays tied off for three reasons. In the macro's
Liberty, A_DOUT has arcs from A_CLK only and A_BIST_EN has no setup or hold
arc, while the simulation model launches a read through that port from
A_BIST_CLK, so such a read would simulate but never be timed. The
datasheet also forbids an access in the cycle before or after A_BIST_EN
changes, which a select in front of the pin registers avoids.

Clocks during a test
~~~~~~~~~~~~~~~~~~~~

bnr_lp stops the schedule clock while idle, and the macros and their pin
registers are behind it. The running flag is therefore ORed into the
schedule gate's enable, so the macros stay on their branch and the test
pulses the schedule clock in every cycle, as revision R does while idle.
The schedule then sees an idle block with no input and stands still, as in
revision R. The test terms of the group gates are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - group
     - test term ORed into the enable
   * - level-0 read capture
     - a test read returns from the macro's channel
   * - level-0 row write data
     - the spine's sequencer sends a write
   * - coarse read capture
     - a test read returns
   * - coarse write data
     - the sequencer sends a write

Test reads never reach the functional capture-valid terms, which follow the
functional requests alone, so no functional reader takes a test read. Every
new enable is timed at 7.30 ns like the others.

The new flops are behind a gate of their own in each channel, open from the
launch until the channel is done, so they are clocked only during a test.
The control's seven flops stay on the free clock, since they must see the
start edge.

Results and diagnosis
~~~~~~~~~~~~~~~~~~~~~

mbist_fail shows the OR of the 16 flags while a test runs, so it may rise
before the end, and it is final when mbist_done rises. It
then holds until the next test begins or a core reset. The flags are scan
flops, so a tester unloads them by a shift after a failing test to find the
macro. Macro index i is level-0 macro i for i below 12 and coarse macro
i - 12 above; their chain positions follow the layout and are listed in
section Revision T layout below.

Equivalence with bnr_lp
~~~~~~~~~~~~~~~~~~~~~~~

With mbist_start tied to 0 the control never leaves its reset state, the
sequencers never start and the selects stay on the functional path, so
revision T's RTL is bnr_lp's with logic that never acts. The equivalence
checker was asked to prove this three times (``make equivalence-mbist-lp``)
and gave no answer: it found no difference and no relation between the
registers within its budget (run 34). The locked runs' checks in revision
T's bench therefore stand as the evidence of bnr_lp's function with the test
idle.

Revision T layout
~~~~~~~~~~~~~~~~~

The layout takes bnr_lp's stage scripts and settings with the floorplan of
the base. The floorplan stage runs the base's floorplan script and then
places the pins again with the three test pins, which join core_clk and the
scan pins in the east gap of row 6 (mbist_done, mbist_fail and mbist_start at
1495.20, 1496.16 and 1497.12 um on Metal2). Every pin stays on its side and
in its frozen range, but the pin placer assigns the positions anew, so
revision T has a pin order table of its own (Serrana-BNR revision T pin
order).

The synthesized netlist has 56,135 cells and 14,095 flops, 3,051 cells and
188 flops more than bnr_lp's. Counting every flop as its scan twin the cells
take 1,272,725 um2 at placement start, which starts at 54.5% of the
2,335,136 um2 that the macros leave free in the core of 2352.96 x 1474.20
um. The floorplan check holds revision T to 54.5% plus or minus one point.

The self-test adds four nets across rows 2 and 3: the launch, the north
channel's busy and fail bits, and the spine sequencer's write bit, which the
row write-data registers placed north of the rows take. On the placed DEFs,
681 nets cross the rows in bnr_lp and 628 in revision T (``make
mbist-crossings``), since the placer moves other cells too.

After detailed routing and power recovery one read capture of level-0 macro
2 drove its lane select through a detour on Metal5 around the west gap of
rows 2 and 3 (445 fF against 300 fF). An electrical ECO stage on the routed
database (``flow/mbist/electrical_eco.tcl``) times the wires as sign-off
extracts them, buffers the nets that miss a slew or capacitance limit,
mends hold and routes the changed nets again; the final stage then reads its
database.

The fail flags stand in these chains, counted from scan_in. After a failing
test a tester sets scan_mode and scan_en and shifts: the flag of macro i
shows at scan_out of its chain after the number of shifts given, since
scan_out shows the last flop of a chain before the first shift. ``make
mbist-flag-report`` lists them from the routed netlist, and ``make
mbist-unload`` runs a test with a planted fault and unloads the flags.

.. list-table:: Fail flags in the scan chains
   :header-rows: 1
   :widths: 10 30 12 16 32

   * - flag
     - macro
     - chain
     - position
     - shifts before it shows
   * - 0
     - level-0 macro 0
     - 6
     - 847
     - 940
   * - 1
     - level-0 macro 1
     - 4
     - 1619
     - 168
   * - 2
     - level-0 macro 2
     - 6
     - 872
     - 915
   * - 3
     - level-0 macro 3
     - 5
     - 381
     - 1405
   * - 4
     - level-0 macro 4
     - 6
     - 897
     - 890
   * - 5
     - level-0 macro 5
     - 5
     - 394
     - 1392
   * - 6
     - level-0 macro 6
     - 6
     - 850
     - 937
   * - 7
     - level-0 macro 7
     - 3
     - 1552
     - 234
   * - 8
     - level-0 macro 8
     - 6
     - 874
     - 913
   * - 9
     - level-0 macro 9
     - 3
     - 1554
     - 232
   * - 10
     - level-0 macro 10
     - 6
     - 895
     - 892
   * - 11
     - level-0 macro 11
     - 3
     - 1613
     - 173
   * - 12
     - coarse macro 0
     - 1
     - 1419
     - 367
   * - 13
     - coarse macro 1
     - 1
     - 618
     - 1168
   * - 14
     - coarse macro 2
     - 1
     - 241
     - 1545
   * - 15
     - coarse macro 3
     - 1
     - 620
     - 1166


The busy hold
-------------

Every product that ships has the busy hold of Core reset alone: two flops in
the ring domain, ``u_ring.withdrawn[1:0]``, which shift in the edge at which
the request is withdrawn, and an OR that holds the acknowledge for ring_busy
and for the request's clear while either is 1. The RTL change is one patch,
``eco/busy/rtl.patch``, applied last to a copy of each product's RTL, so
releases 1.0 and 1.1 and every other revision's files stay as they are.

The products are laid out, so the hold is a functional ECO on each final
routed database of release 1.7. A script adds the same four cells to each
golden netlist (files.synth of each product), and the equivalence checker
proves each result equal to its fixed RTL. The layout script
(``eco/busy/layout.tcl``) then adds the OR, the AND and the two scan flops to
the routed database, with every existing cell where it is:

* the OR and the AND take the free sites nearest the acknowledge flop, found
  by the script with blockages and fences counted, since the south edge is
  full in some products and the placer alone would move a cell far off;
* the flops stand beside a ring-clock leaf buffer whose leaf has at most six
  sinks, so that no leaf exceeds eight, and whose clock comes within 0.1 ns
  of the acknowledge flop's and the request flop's; of the twelve such leaves
  nearest the acknowledge flop, the one with free sites nearest its buffer
  is taken;
* they take the acknowledge flop's reset and scan enable;
* they enter the ring-clock chain just before the acknowledge flop, which
  grows to 1,641 flops in revision B and the square and 1,657 in revisions R
  and T;
* only the nets whose pins changed, eight or nine, are routed again.

bnr_retain_eco is bnr_retain's layout timed at 7.30 ns, so seven
layouts carry the change. The new paths run at the ring clock's 40 ns and
have more than 20 ns of slack.
