Serrana-BNR interface
=====================

The block has one stream input, one stream output, a settings ring and the
scan ports. This page gives what is seen at each port and in each register,
enough to verify the block from outside. The function and the schedule behind
it are in the specification (Serrana-BNR specification, sections Function and
Schedule).


Ports
-----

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
reset.

Settings ring
-------------

The host shifts the register map into the shadow chain on ring_clk, bit 0 first,
with ring_shift at 1 for one edge per bit. ring_out shows bit 0 of the chain,
so shifting N more bits reads the chain back. Raising ring_update for one edge
requests a copy: ring_busy rises at that edge and falls once every unit has
copied. Each unit copies at its own boundary of the first stripe that starts
after the core sees the request, or at once if no stripe is in flight then.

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
     - bit 0 of the shadow chain, cleared two ring cycles after the assertion
     - bit 0 of the shadow chain
   * - ring_busy (ring)
     - 1
     - 1 until the release has passed the two-flop synchroniser
   * - scan_out
     - 0 in mode func
     - 0 in mode func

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
       stripe finishes with the old settings in every unit
   * - update request while idle
     - every unit copies at once
   * - ring_update and ring_shift at the same edge
     - the update is taken and the shift is not done
   * - ring_shift or ring_update while ring_busy is 1
     - ignored
   * - ring_rst_n while an update is pending
     - the request drops at once; units that already copied keep the new
       settings, the others keep the old ones; the shadow clears two ring
       cycles after the assertion, after any copy in progress has finished
   * - core_rst_n while an update is pending
     - the core's copies are lost and the active settings reset to zero; the
       request stays, is seen in the first cycle after the release and is
       served by the first stripe, even one whose in_sos comes in that cycle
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
   * - ring_rst_n during a stall or a hold
     - the core sees the request drop two cycles later, as without a stall,
       and cancels every copy not yet made
   * - core_rst_n after the ring has seen the acknowledge
     - the request is already withdrawn; the active settings reset to zero
       and the host sends the update again
   * - scan_en at 1 in mode func
     - not allowed; clock gates open and flops shift
