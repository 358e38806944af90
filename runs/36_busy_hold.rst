Run 36: the busy hold in all eight products
===========================================

A core reset that came while an idle update's acknowledge crossed to the
ring let ring_busy fall, rise again with no ring_update and fall once more.
With core_rst_n low for one ring period from 5 ns after the ring edge that
follows the update's, the reset cleared the acknowledge after the ring had
seen it for one cycle. The ring withdrew the request and ring_busy fell.
The core's request synchroniser has no reset, so the core, two cycles out
of reset, still saw the withdrawn request with ``taken`` cleared, copied
again and raised a second acknowledge, which the ring passed through its
synchroniser one edge later. A host that started its next load at the first
fall had its second shift ignored, and the update after it copied a map one
bit off from the second bit on, with no sign at any port. Review item X2 had
put this window out of reach from the ports.

The fix holds the acknowledge, and with it ring_busy and the request's clear,
for two ring cycles after the withdrawal (``eco/busy/rtl.patch``). The
second acknowledge ends within three core cycles of the withdrawal, 22.7 ns
at 7.575 ns, so the ring's synchroniser can only pass it inside the hold. In
normal operation the acknowledge is still seen in those two cycles, so no
port timing moves. The products are laid out, so the change is a functional
ECO of four cells on each final database of release 1.7, with the same four
cells added to each golden netlist by script.

Bench
-----

The handshake reset phase of core_reset (``eco/busy/bench.rst``) runs 40
trials: core_rst_n low for one ring period after ring edges U + 1 to U + 8
at 7.575 and at 6.66 ns, and for one or two core cycles at each of the first
twelve core cycles after U. Each trial loads the next map as the integration
notes give it, reads it back and checks a stripe with it.

.. code-block:: text

   make busy-bench-unfixed
   revb:   handshake reset: 40 trials, 13 with an unwanted ring_busy rise, 13 with a wrong map, 13 failed, 21355 failures
   retain: handshake reset: 40 trials, 10 with an unwanted ring_busy rise, 10 with a wrong map, 10 failed, 15375 failures
   lp:     (the same as retain)
   mbist:  (the same as retain)
   make busy-bench
   revb:   handshake reset: 40 trials, 0 with an unwanted ring_busy rise, 0 with a wrong map, 0 failed, 0 failures
   (retain, lp and mbist the same)

Every failing trial showed ring_busy 1110100 after edges U to U + 6, and the
failing resets fell 45 to 80 ns after U. With the hold ring_busy read
11111000 in 31 trials and 11111100 in 9. Revision T's twelve runs take
21.2 s in Verilator with the phase against 15.5 s without it, and 29 s by
sign-off's bench check.

Layout
------

The first attempts failed, each at a check that then stayed in the script.
Left to the placer from the acknowledge flop's place, bnr_mbist's two flops
went 143 and 640 um away where the south edge is full, the leaf's longer
wire came 0.5 ns late at every sink, and hold at the request-to-flop path
fell to +0.008 ns at the slow corner. A site search of its own, with
blockages and fences counted, put them 172 and 244 um away on the request
flop's leaf, which sign-off's clock check failed at the typical corner
(151.16 ps at ``u_ring.request$_DFFE_PP0P_/CLK`` against 150 ps), and whose
extraction missed the new flops' pins because their names held bare
brackets. Choosing the leaf first, the nearest with room, gave bnr_lp a leaf
whose clock came 1.153 ns before the request flop's, and hold fell to
-0.108 ns at the fast corner. The script now takes, of the twelve ring-clock
leaves nearest the acknowledge flop that have at most six sinks and a clock
within 0.1 ns of the acknowledge and request flops', the one with free sites
nearest its buffer, and escapes brackets in names.

.. list-table:: Busy hold on each final database (eco/busy/layout.tcl, slow corner)
   :header-rows: 1

   * - product
     - setup before, after (ns)
     - hold slow, fast, after (ns)
     - leaf, farthest flop from its buffer
     - ring chain
     - nets routed
   * - bnr_b
     - +0.606, +0.606 at 7.575
     - +0.126, +0.047
     - leaf 1, 34.8 um
     - 1,641
     - 9
   * - bnr_eco_b
     - +0.332, +0.331 at 7.30
     - +0.241, +0.102
     - leaf 1, 34.8 um
     - 1,641
     - 9
   * - bnr_150_b
     - +0.071, +0.071 at 6.66
     - +0.147, +0.070
     - leaf 1, 34.8 um
     - 1,641
     - 9
   * - bnr_square
     - +1.129, +1.129 at 7.30
     - +0.146, +0.072
     - leaf 2, 62.6 um
     - 1,641
     - 8
   * - bnr_retain
     - +0.275, +0.275 at 7.575
     - +0.140, +0.063
     - leaf 1, 34.8 um
     - 1,657
     - 9
   * - bnr_lp
     - +0.145, +0.145 at 7.30
     - +0.127, +0.039
     - leaf 2, 34.4 um
     - 1,657
     - 9
   * - bnr_mbist
     - +0.123, +0.123 at 7.30
     - +0.142, +0.037
     - leaf 3, 32.7 um
     - 1,657
     - 9

These are the layout script's readings on the router's extraction; sign-off
reads a little more setup (run 37). Every layout adds four cells and touches
nothing else (``make busy-PRODUCT-check``), routes without a violation, and
keeps each corner's worst hold. The own checks passed on all seven: the
comparison with the start, equivalence of each golden netlist with its fixed
RTL and of each routed netlist with its golden netlist and its RTL, the scan
flush, the reset check on RTL and routed netlist and the floorplan check.
Sign-off's parasitics, clocks, electrical, frozen, equiv and slack checks
passed in ``--only`` runs on bnr_b, bnr_square, bnr_lp and bnr_mbist.

What the phase leaves unchecked: whether the update that meets the reset
ends with the new settings or the defaults in every unit, as the
specification requires, rather than a mix; resets while a stripe runs; and clock ratios other than 7.575 and 6.66 ns against 40 ns. The hold
assumes three core cycles are shorter than one ring cycle, which holds at
every period the products use.
