Serrana-BNR plan review
=======================

The plan was reviewed once before design work, by readers who had only the
requirements and the plan, and each finding was fixed in the plan before the
specification was written. The table keeps each finding's failing case, its
severity, the fix, and the test or run that covers it now. Bench runs are those
of ``tb/bnr_tb.sv`` (``+test=NAME``), the cycle-level check is
``model/schedule.py`` with its tests in ``tests/test_schedule.py``, and runs
are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - W = 256 with each coarse row in one half-macro: one macro needs about 310
       accesses in 256 cycles, and a four-entry write buffer cannot absorb it
     - high
     - every row's columns interleaved over the four macros with a row-dependent
       offset; fixed-phase access pick; buffer depth checked every cycle
     - cycle-level check (``--map whole-row`` fails, the interleave passes for
       W = 128 to 256); RTL assertions on buffer overflow and lane conflicts in
       every bench run; bench run workload
   * - R2
     - back-to-back stripes at W = 256: three R1 rows live at the boundary with
       two fixed R1 slots, so output row H - 1 of every stripe but the last is
       wrong
     - high
     - one pool of seven tagged slots for G1 and R1 rows with a free list
     - cycle-level check (``--slots fixed`` fails, the pool passes across
       boundaries); bench run stripe_ends
   * - R3
     - back-to-back stripes never leave the block idle, so a commit that waits
       for idle never happens
     - high
     - each unit keeps its own active settings and copies at its own boundary
       of the first stripe after the request
     - bench run ring_commit
   * - R4
     - a ring reset shortly after the core took a request clears the shadow while
       the core may still copy it
     - high
     - the request drops at once, the shadow clears two ring cycles later, and the
       core cancels copies not yet made
     - bench run ring_reset_sweep
   * - R5
     - shifts in the first ring cycles after a ring reset release are lost, and an
       in_sos right after a core reset release loses the stripe's first quad
     - medium
     - ring_busy is 1 until the ring release has passed its synchroniser; the
       stream accepts the first in_sos after the core release
     - bench runs core_reset and ring_reset
   * - R6
     - the spare macro sites left the north channel five sites for six level-0
       macros
     - high
     - rows 1 to 4 hold the twelve level-0 macros, rows 5 and 6 the coarse
       macros, and the spare sites are at the east ends of rows 5 and 6
     - floorplan script and the floorplan check (macros per channel)
   * - R7
     - the north channel held 109% of its area at a 53% target
     - high
     - channel heights from each channel's own cell area; only the coring tables
       and lookups stay north
     - run 3 (cell area per channel against channel area) and the
       floorplan's channel sizing
   * - R8
     - the plan gave the wrong reason for taking the level-0 detail against E1
     - medium
     - the specification gives the bandwidth reason and states that k0 = 0
       outputs G0 exactly
     - ``tests/test_model.py`` (flat noisy patch at k0 = 0 and at the planned
       gain, and the identity); bench run identity
   * - R9
     - the bilateral's range index divided by a per-sample sigma, about 5,000
       cells the plan left out
     - medium
     - range index min(abs difference >> shift, 15) into a per-plane table, no
       division
     - the bit-exact model; run 2 (synthesis of the bilateral alone)
   * - R10
     - the size estimate was low and the outline too narrow for a row of three
       macros
     - medium
     - NOISE_SEGMENTS and the outline set from the first synthesis
     - run 1 (first synthesis at NOISE_SEGMENTS = 8, 16 and 20)
   * - R11
     - 25 gate levels a stage do not fit 7.30 ns at the slow corner
     - medium
     - pipelined to about 20 levels
     - runs 4 and 6 (placed timing at 7.575 and 7.30 ns, the bilateral's
       long stages split) and run 7 (sign-off slack)
   * - R12
     - L larger than planned, so narrow stripes fail the level-0 rotation
     - medium
     - stripes 128 to 256 quads wide
     - cycle-level check (latency per W); bench run narrow
   * - R13
     - SRAM input hold of about 1 ns at the slow corner needs delay cells
     - medium
     - hold checked at both corners from the first placement, with delay cells
       at the SRAM inputs
     - run 7: hold at the slow and fast corners after repair with a margin
       at the SRAM inputs, +0.113 and +0.060 ns

A later finding of the same kind came from the cycle-level check and changed
the schedule before the RTL was frozen:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - the plan's window for G2(0) in periods 6 and 7 meets the previous
       stripe's last window when stripes follow back to back
     - high
     - G2(0) is made in window 0 together with B1(0)
     - cycle-level check across boundaries; bench runs workload and stripe_ends
   * - C2
     - releasing an R1 slot when its last reading row starts lets a G1 row of a
       stripe that starts an odd number of periods later overwrite it
     - high
     - the slot is released at the end of that row's period
     - cycle-level check (``--r1-release start`` fails with gaps of 1 and 3
       periods)

A second reading of the plan against the requirements found four more cases.
Each held for the plan as written. The fix and the test are in the table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - W = 244 with 20 idle cycles between two stripes: a schedule that runs on
       sees the next in_sos in mid-row and mixes rows, and one that waits for
       in_valid keeps the last stripe of a frame inside past 12W + 24. The
       specification then required a gap-free stripe and a start on a period
       boundary, and dropped any other stripe
     - high
     - idle samples freeze the schedule through one clock gate; after in_eos
       the schedule waits at most GAP_HOLD = 128 idle samples for the next
       in_sos and then drains, which keeps the last stripe within 12W + 24
     - bench run stall (stalls inside stripes, gaps of 1 to 129 cycles,
       a start on a drain period boundary and at idle, an off-grid in_sos
       that must be ignored); every run checks each quad's latency against
       10W + 81 plus its frozen edges; the model's stream timing
       (``model/stream.py``) gives the specification's figures
   * - V2
     - a horizontal edge from black to 2048 at row 4k + 7 gives E2 + B1 = -70,
       which stored in 12 bits reads 4026 and cores the black pixel with the
       bright end's threshold; a model that keeps 12 bits agrees with the RTL
     - medium
     - already handled: R1 = clamp(E2 + B1, 0, 4095) before it is stored, in
       the specification, the model and the RTL
     - bench run stall, whose first two stripes have edges next to black and
       to full scale in every plane; the model's tests show E2 + B1 leaving
       the range at both ends and a 12-bit wrap changing the output
   * - V3
     - an update pending across a core reset, with in_sos in the first cycle
       after the release: a request synchroniser cleared by the reset would
       see the request two cycles too late, and the stripe would run on the
       defaults
     - medium
     - already handled: the request synchroniser has no reset, so the request
       is seen in the first cycle after the release while the block is idle,
       and every unit copies at once; the specification now says so
     - bench run core_reset, with an update pending and in_sos in the first
       cycle after the release
   * - V4
     - five stripes of W = 244 at quads 0, 195, 390, 585 and 780: decimation
       counts from each stripe's start, so stripe 1 samples odd frame columns
       and the overlap shows a seam
     - medium
     - every stripe starts at a frame column that is a multiple of 4 quads
       (0, 196, 392, 588 and 780); outputs then match in the overlap except
       the first 10 and last 9 columns of each stripe
     - bench run overlap compares two output stripes of one frame with each
       other; the model's tests pass at offsets of 96, 100 and 104 quads and
       fail at 94, 95, 97 and 98

The idle-cycle freeze changed the clocking, so the changed specification was
reviewed in the same way by a reader with no part in it, who had only the
requirements, the specification and the interface description.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - an update is seen in stripe s, the stream pauses after in_eos and
       ring_rst_n pulses in the hold; the frozen core still sees the request
       when the next in_sos comes, and the black levels copy the cleared
       shadow. Likewise a stall right after the last copy freezes the
       acknowledge at 1, and an update sent after a ring reset in that stall
       is dropped at once
     - high
     - the settings unit with its handshake and active settings runs on the
       free clock; copies still wait for the units' boundaries, which the
       schedule signals only in cycles that advance
     - bench run ring_reset (a ring reset in a hold, and one in a stall
       after the last copy with an update sent during that stall) and
       ring_commit (an update raised during stalls); both fail with the
       handshake on the schedule clock
   * - X2
     - an update taken while idle, then core_rst_n low for one ring period
       from just after the next ring edge: the reset clears the acknowledge
       after the ring has seen it for one cycle, the ring withdraws the
       request and ring_busy falls, and the core, out of reset, still sees
       the request, copies again and acknowledges once more, so ring_busy
       rises with no update and the host's next load is taken one bit short
     - high
     - the busy hold: the ring keeps ring_busy at 1 for two ring cycles after
       it withdraws the request, longer than that second acknowledge lasts,
       so ring_busy falls once; the update ends with the new settings or the
       defaults in every unit, and the host sends it again once ring_busy is
       0 (specification, section Core reset alone), in all eight products
     - bench run core_reset, handshake reset phase: 40 trials of core resets
       after an idle update, each followed by a load read back bit for bit and
       a stripe checked with that map, and a watch on every rise of
       ring_busy; it fails on each product's RTL without the hold
   * - X3
     - the clocking section did not say which flops run free or that the
       core reset clears the hold count
     - low
     - stated in Clocking and Core reset alone
     - bench run core_reset; the reset check
   * - X4
     - the level-0 bank's limit read E1_DELAY < W in one place and W + 6 in
       another
     - low
     - E1_DELAY - 6 <= W, derived from the read lead of 6 cycles
     - documents only
   * - X5
     - row p in macro p mod 12 with p counted per stripe puts the next
       stripe's row 0 into a macro that the last stripe still reads
     - low
     - the specification names the running period count, which the RTL uses
     - bench runs stripe_ends and stall
   * - X6
     - the end of a drain was given in two readings
     - low
     - the last quad and the idle start are given by period and cycle
     - bench run stall, with in_sos exactly when the block becomes idle
   * - X7
     - "in_sos in the first cycle after the release" could mean the port or
       the input register
     - low
     - the specification says on the port
     - bench run core_reset
   * - X8
     - a pause of 130 to 128 + W cycles, or an in_sos one cycle off a drain
       period boundary, drops a whole stripe with no sign at the ports
     - low
     - none: without backpressure the block cannot accept such a stripe, and
       it has no status port; the read DMA's rule is in the interface
       description
     - bench run stall checks that such stripes are ignored

After the base was signed off, a reading of what had landed found seven more
items, settled before the ECO revision.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - the workload's quads_per_cycle counted the 128-cycle hold after its
       last stripe and read 0.9946, which at 7.30 ns gives 108.997 fps
       against 109, though the block takes and gives a quad every cycle; a
       shorter workload would fail the base too
     - high
     - the figure is the sustained rate up to the last output quad of the
       last stripe that a further stripe follows within the hold; the
       specification defines it and gives the end cost of a frame; the bench
       prints the whole-window rate beside it
     - bench run workload (1.0000 sustained, 0.9946 whole window); the frame
       rate goals of both revisions (runs 9 and 10)
   * - F2
     - the floorplan derived the outline, channel heights, rows and pin
       ranges from each new netlist, so the frozen base's floorplan moved
       whenever synthesis did
     - medium
     - the outline, channel heights, macro places and orientations and pin
       ranges are fixed settings; the floorplan stage stops if the rows imply
       other places, and the floorplan check holds layouts to the figures
     - run 9: a clean build of the base gives run 8's final DEF; the floorplan
       check fails on a moved macro and a moved pin
   * - F3
     - no database is committed, so the ECO starts from a rebuilt base that
       might differ from the signed-off one
     - medium
     - the ECO starts from the base database of the same make run; two clean
       builds and run 8 give the same final DEF
     - run 9 (SHA-256 of the final DEF in three builds)
   * - F4
     - hold at the fast corner is the base's thinnest margin (+0.043 ns at
       SRAM inputs), and the SRAM inputs need up to 1.0 ns of hold at slow
     - medium
     - every round reports the hold slack of the SRAM inputs and of the
       flops at slow and fast apart, and may reduce neither; round 1 repairs
       hold to 0.06 ns at both corners
     - the ECO round log (runs/ECO rounds); run 10
   * - F5
     - the run records gave slacks but not the paths behind them
     - low
     - each signed-off revision's record has the three worst setup paths at
       slow, the worst hold paths at fast and the worst electrical items
     - runs 9 and 10
   * - F6
     - the README showed the placed layout of run 6
     - low
     - make picture draws the routed base and the ECO revision from their
       final DEFs, and the README shows them
     - runs 9 and 10
   * - F7
     - the CI script named the tools in its tool check
     - low
     - the check is a make target in the tools folder, which CI reaches
       through make
     - CI

A reading of release 1.0 found four more items, settled in the 150 MHz grade
and release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - the worst setup path of both revisions runs from capture_hit of
       coarse macro 1 through its fan-out tree of 1x buffers into a read
       data mux gate (sg13g2_a22oi_1) that drives 113 fF with a 1.47 ns
       slew and takes 1.23 ns, then into the lane registers of the window;
       at 6.66 ns it misses by 0.309 ns, and the next worst paths share the
       same fan-out or drive a long wire from a 1x cell
     - medium
     - the grade's first round sizes the four capture_hit trees up in place
       and gives every cell on a path with under 0.5 ns of slack whose
       output slew exceeds 0.5 ns a stronger size, or a 4x buffer where
       its family has no larger size or it is a register
     - run 12: the round's worst paths before and after (the lane path from
       -0.309 to +1.741 ns)
   * - G2
     - the ECO revision's record said that one SRAM input lay under the
       0.06 ns hold margin and that the repair also padded ends that met
       it, with no listing behind either
     - medium
     - a listing of the base's ends under 0.06 ns per corner and kind, and
       of the ends that the 931 added cells delay; both statements hold,
       and the record cites the listing; the grade's hold repair pads only
       ends under its margin
     - run 12: the listing (make grade150-hold-listing) and the grade's
       round, which added 2 cells for hold and 26 to keep the base's hold
       figures
   * - G3
     - the README called every equivalence proved, though sign-off's rtl
       check rests 141 of 44,566 compare points (the coring lookup's scaled
       products) on 20,000 random cycles
     - low
     - the README says which check proved what: the equivalence checker's
       full proofs of every netlist against the RTL and of each ECO netlist
       against the base's, and sign-off's rtl check with its note
     - run 12's equivalence lines
   * - G4
     - a clean make signoff of release 1.0 left three control mutants of
       the ECO revision's draw alive where the README said two, and the
       README gave no run time
     - low
     - the README lists the survivors of each revision's draw with the
       reason that no input sequence reaches them, and the time of make
       signoff
     - run 13: the whole sign-off of each revision

A reading of release 1.1 found two more items, settled in revision B and
release 1.2. The plan of a detail retention revision that the same reading
covered is held back, so its third item is not listed here.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - W = 128, stripes s and s + 1 back to back, an update pending whose
       target is s + 1; the first quad of s + 1 enters the coring line and
       its boundary flag (schedule clock) rises while the last quad of s
       stands where the lookups read the settings; the input pauses so that
       the next edge is frozen, and the settings unit (free clock) copies
       there, so the last quad of s takes the new gains and profiles; the
       bilateral's boundary has the same form and lets the last bilateral
       sample of s take the new range table; every released revision
       carries it
     - high
     - revision B: the bilateral and coring boundaries into the settings
       unit are gated with the schedule clock gate's enable, so a unit
       copies only at an edge that advances or while the block is idle; by
       functional ECO on the three released databases (three cells each)
     - run 14: the boundary sweep in runs core_reset and ring_reset fails on
       the released RTL (coring after a stall before quad (10, 73), bilateral
       after a stall before quad (8, 40)) and passes on revision B's RTL;
       runs 16 and 17: sign-off's gate-level runs of each revision B
   * - H2
     - sign-off's equivalence check fails on an undecided point, and a fresh
       synthesis of the patched RTL would differ in structure from the
       layout everywhere; the checkers already leave the coring lookup's
       products to random runs across different structures (141 points in
       run 12's rtl check)
     - medium
     - the fix is made by script on the base's synthesized netlist, the
       golden netlist of revision B, which the equivalence checker proves
       equal to the patched RTL; it is files.synth of all three revision B
       configurations
     - the equivalence checker's proofs of the golden netlist and of each
       revision B against it and against the patched RTL (run 15); sign-off's
       equiv and rtl checks of each revision B (run 16)

The plan of the square derivative was read in the same way after release
1.2, and three items were settled before its first script. Its runs are
recorded as runs 18 and 19.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - the base's floorplan assigns cells to channels by instance name, and
       synthesized gates have flat names (such as _064301_), so they fall to
       the default channel: the base's north channel area (197,401 um2) is
       its 3,108 flops as scan flops within 43 um2, and the spine's is its
       flops plus every unnamed gate (364,448 um2); the square has no
       catch-all region, so channel D sized on its flops alone would place at
       about 80% against a 60% plan
     - high
     - a region's area counts its logic: each gate goes with the register,
       macro or port that its output reaches first (a breadth-first walk of
       the fan-in cones); planned and placed area are compared per region
       after the first placement; the specification's channel table of the
       base now says what its figures count
     - run 18: planned and placed area of the six regions, first cut and
       final floorplan (for example channel D 352,600 um2 planned and
       371,928 placed, 65.1% of its rows)
   * - S2
     - a centred macro block leaves two columns of about 249.5 x 1863.5 um,
       while the east column's units (coring shadow and active settings,
       lookups, coring lines, output) fill about 65% of it and the west
       column's about 12%
     - medium
     - columns sized from their own content at one utilisation, so the macro
       block stands off centre (west 307.20 um, east 231.28 um), with the
       bilateral and its settings in the west column; the coring shadow was
       first placed in channel A but stays with its active copies in the east
       column, where the placer kept it
     - run 18: per-region utilisation at the first placement (columns 68.8%
       and 69.6% placed) and the congestion map at global route (overflow
       from 1,984 to 43)
   * - S3
     - expand's lane registers load straight from the coarse bank's read-data
       mux, the base's worst path at 7.30 ns (+0.33 ns), with 1x cells
       driving 67 to 190 fF; with the bank squeezed between the columns and
       expand in the east column, the wires grow by 750 to 1,340 um and the
       path by 0.3 to 1 ns
     - medium
     - expand and its window stay in channel D beside the bank, the bilateral
       takes the west column so that D stays at 433 um, and the read-data and
       lane-mux drivers get stronger sizes or 4x buffers before the main
       repair (52 sized, 112 buffered)
     - run 19: on extracted wires at the slow corner the lane registers' worst path has
       +1.90 ns of slack at 7.30 ns (+1.51 ns before the stronger drivers)

The retention plan (revision R) was read in the same way twice: after
release 1.1, when H3 was shown and the plan held back until revision B had
landed, and after release 1.3, when four more items were settled before its
first script. Its runs are recorded as runs 21 to 24.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H3
     - the coring's last stage (threshold and magnitude registers to the
       output registers) has about 26 levels at 7.575 ns; the minimum, a
       12 x 4 product with rounding and a 12-bit add come to about 35, and
       only a folded two-product form fits, at about 1,980 cells against the
       2,005 instances that the revision may touch
     - high
     - one schedule-clock stage before the output registers, so the latency
       becomes 10W + 82 (within 12W + 24)
     - run 21: every run of the bench passes at 10W + 82 with a latency
       slack of 302 cycles; run 22: the two stages synthesized alone; run 24:
       sign-off's slack check
   * - T1
     - round 1 adds about 233 flops on existing clock nets; the frozen table
       keeps the clock tree, the project's comparison failed any clock net
       whose pins changed, and the tree was built in clusters of eight, so a
       new sink on a full leaf breaks the fanout limit and a distant one the
       clock-pin slew
     - medium
     - the new flops and the new leaf cells are listed under the frozen
       table's exceptions with their reason; the comparison accepts an added
       clock sink only where it is a new flop and an added tree cell only
       where it is a listed new leaf cell; a flop joins a leaf with at most
       seven sinks, beside one of its sinks, and the rest hang on 29 new leaf
       cells, each a copy of an existing leaf's cell on that leaf's input net;
       leaf fanout, clock-pin slew and skew reported
     - run 23: the comparison passes (75 pins joined, 29 leaf cells) and
       fails on a broken copy; leaf fanout at most 8, clock-pin slew at most
       0.156 ns at the slow corner, new sinks -0.030 to +0.128 ns from their
       tree's mean; run 24: sign-off's frozen, electrical and clocks checks
       (a first layout with a sink 170 um from its leaf's other sinks failed
       the clock slew at the typical corner, 170.6 ps against 150)
   * - T2
     - with only the minimum before the added register, the last stage
       holds the 12 x 4 product, its rounding and the add, about 27 to 29
       levels against about 26, and the stage before holds fewer than 10
     - medium
     - the arithmetic is split: the threshold stage forms the base value
       beside m = min(abs(d), t), and the retain stage forms the one sum
       (16 base +/- m retain + 8 or 7) >> 4; the coring synthesized alone
       before the round, with the retain stage's late launch and the round's
       wire budget given as latency
     - run 22: threshold stage 22 levels (+2.264 ns), retain stage 21 levels
       (+2.594 ns against the launch's 0.3 ns); run 23: routed +0.275 ns in
       the round; run 24: sign-off's slack check
   * - T3
     - the core chains hold 1,719 or 1,720 flops, and about 217 new core
       flops at the east end would sit in the bands of two or three chains,
       while the floorplan check fails chains more than one flop apart
     - low
     - every core chain takes its share by band (30 to 32 flops) through
       one link east of the macro rows, and the 16 shadow flops join the
       ring-clock chain
     - run 23: chains at 1,750 and 1,751 flops and 1,655 on the ring clock;
       the floorplan check and the scan flush (6,279 shifts, 0 mismatches)
   * - T4
     - an active retain flop on the free clock without an enable reloads
       from the shadow at every edge, so a host shift while ring_busy is 0
       changes retain in mid-stripe, and the crossing loses its qualifier
     - low
     - the retain fields belong to the coring group's active copy in the
       settings unit and are clocked by the coring clock gate's output that
       the copy enables; the layout joins them to that gate's tree
     - run 24: sign-off's crossings check; run 21: the host-shift runs with
       retain set (ring_reset, ring_commit); run 23: the routed netlist equal
       to the patched RTL

The plan for revision R at 137 MHz, timing ECO rounds on revision R's final
database, was read in the same way after release 1.4. Five faults were shown
and the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - at 7.30 ns the round's own extraction and the hand-off read-back
       leave 0.000 ns on the retain stage against sign-off's +0.071 ns, and
       the read-back does not fail on a negative slack
     - high
     - the gap traced arc by arc before any repair; the rounds and the
       hand-off views take the extraction that sign-off runs; the product
       ships only when sign-off, the round and the read-back all read setup
       at or above 0, aiming at +0.05 ns; the read-back fails on a negative
       slack
     - run 26: 70 ps of the 71 in the router's extraction (short nets 3 to
       11% heavier), 1.6 ps in the timers; round and read-back +0.070 ns,
       sign-off +0.071 ns; the read-back fails on views timed at 7.0 ns
       (-0.230 ns); run 27: sign-off's slack check
   * - U2
     - the stock repair with its 0.05 ns margin acts on the round's own
       reading and has no instance cap (1,023 and 153 instances in earlier
       rounds)
     - high
     - the round decides on the readings of U1 and would size or buffer
       named cells on the listed ends; no stock repair
     - run 27: round 1 lists no end under +0.05 ns and changes nothing
   * - U3
     - the comparison with the released base counts resizes and moves only
       among the base's cells, so 40 instances touched could pass as 10
     - high
     - a second comparison against revision R's final DEF counts every cell
       added, removed, resized or moved and the largest move, with 1,980
       plus that count at or below 2,005
     - run 27: 0 touched, 1,980 in all; a broken copy with one of revision
       R's cells resized and one moved 25 um counts both and fails on the
       move
   * - U4
     - ``[frozen]`` placement fails any moved start cell while the rounds
       allow moves of 20 um, and the comparison measured base cells' moves
       alone
     - medium
     - base cells stay locked; a moved or resized cell of revision R is
       listed under ``except`` with its reason; moves bounded by the
       comparison of U3; a buffer preferred where an upsize would move a
       neighbour
     - run 27: no cell moved or resized (comparison of U3); sign-off refuses
       a frozen start equal to the final layout, so the table starts from
       revision B's base DEF as bnr_retain's does, and placement and clock
       tree pass against it
   * - U5
     - the rounds' hold repair to 0.06 ns sits 0 to 4 ps from revision R's
       worst fast end and once spent 1,023 instances
     - low
     - no hold repair with a margin; an end under 0 is mended alone and
       counted
     - run 27: hold +0.060 ns fast and +0.132 ns slow in the round and at
       sign-off, no end under 0, no hold cell added

The plan for derivative L, a low-power layout of revision R at 137 MHz in the
released slot, was read in the same way after release 1.5, with power figures
from sign-off's power check on release 1.5's bnr_retain_eco with the
streaming and idle windows. Five faults were shown and the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - the power goal fixed neither corner nor window, so the whole-run
       figure (113.26 mW, of which 9,608 of 35,681 cycles are ring load and
       tail) could pass on idle savings alone while the streaming window
       kept 127.61 mW
     - high
     - the locked goal is sign-off's power on the streaming window at the
       typical corner in func, at most 110 mW; the idle window has its own
       target of 15 mW, and the whole run is reported beside both
     - run 29 measures bnr_retain_eco on each window; run 31: sign-off's
       power check and goals on bnr_lp, and the idle check of ``make
       lp-power-windows``, which fails on bnr_retain_eco's idle window
       (88.50 mW)
   * - P2
     - two planned levers, macro enables and the shadow chain's gate, are
       already in revision R
     - medium
     - both dropped; the levers are the idle stop of the schedule clock and
       clock gates on register groups that hold while streaming, each
       estimated from its flops and measured load fraction before the RTL
       changed
     - run 29: breakdown, load fractions and estimates; run 31: the final
       breakdown beside it
   * - P3
     - spare scan flops with tied pins outside the chains fail the floorplan
       check and the full-scan target
     - medium
     - each spare flop is a chain member, D tied low, clock from a nearby
       leaf of core_clk, scan enable from the nearest branch of the scan_en
       tree, chains balanced within one flop
     - the floorplan and scan check and the scan flush through every chain
       on the routed layout (run 30), sign-off (run 31)
   * - P4
     - a region resized from the low-power netlist moves a macro row, and
       revision R's netlist already starts at 54.1%, the top of the base
       check's band
     - medium
     - channel heights stay as the macro rows fix them; the derivative's
       starting utilisation, 52.8%, is derived from its own netlist in the
       specification and the check holds it within one point
     - the floorplan check on bnr_lp's placed and final DEFs (runs 30 and
       31)
   * - P5
     - a top closed on bnr_retain_eco's views (L = 2.210 ns) with less
       margin than the change of L that a new gate level brings (revision
       R's 233 flops alone moved L by 81 ps) fails after the swap; and
       0.219 ns of setup uncertainty was 8 ps kinder than the 0.227 ns of
       the product replaced
     - low
     - L at the stream port registers within 0.05 ns of 2.210 ns and the
       stream arcs within the integration notes' bounds, both checked on the
       read-back views and seen to fail on bad inputs; the locked clock
       keeps 0.227 ns
     - ``make handoff-lp`` and ``make handoff-stream-broken`` (run 32);
       sign-off's slack check (run 31)

The plan for revision T, a March C- memory self-test of the 16 macros on
bnr_lp's function in the released slot, was read in the same way after
release 1.6, with the SRAM's Liberty, model and datasheet. Four faults were
shown and the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - core reset released, no stripe, mbist_start at 1: the schedule
       gate's enable advance AND (NOT idle OR stripe_start) stays 0, since
       in_sos is refused during the test, so none of the 5,120 accesses
       reaches a macro; opening that gate alone leaves the level-0 and
       coarse capture and write-data gates closed
     - high
     - a test-running term in the schedule gate's enable and in the enables
       of those groups; test reads kept out of the capture-valid terms;
       the enables timed at 7.30 ns
     - the bench's count of 5,120 accesses (2,560 reads, 2,560 writes) at
       each macro in every test and its fault-free passes; the bench fails
       a copy whose level-0 capture gate lacks its test term; sign-off's
       slack check (run 34)
   * - T2
     - bnr_lp's configuration has twelve runs, sign-off's bench allows no
       more and no reach into the design, and a ring reset alone in
       mid-test and a start in the first cycle after each reset were not
       planned
     - high
     - the cases are phases appended to the twelve runs after their own
       checks; faults come from the project's SRAM model by plusargs, armed
       by the bench, none by default; the two cases added
     - the patched bench on the RTL and netlists, with coverage and mutants
       (run 34), and its sweep of a fault through all 16 macros, which
       catches a flag that never sets in one macro; the model's own check
       against the kit's model and its broken copies (run 33)
   * - T3
     - a broadcast of the test's address and controls from the spine's
       centre adds 13 to 61 nets across rows 2 and 3, where about 640 nets
       already meet about 650 adjusted tracks
     - medium
     - a sequencer in each channel, started by one registered net, words
       formed at each macro from two bits; only the launch, the channel's
       busy and fail, and the spine's write bit to the shared write-data
       registers cross the rows
     - the crossing count on the placed DEFs, 681 in bnr_lp and 628 in
       bnr_mbist, four of them from the test (run 33)
   * - T4
     - mbist_start held at 1 through a core reset: in the first cycle after
       the release the block is idle, so the test may start, while an in_sos
       in that cycle must be accepted whole
     - medium
     - a start is a rise of mbist_start seen after the release (the start
       register samples the port without a reset), and an in_sos in the
       input register wins over a test in the same cycle
     - the bench's phases with mbist_start held through a core reset, and
       with a rise in the first cycle after each reset with and without an
       in_sos; the bench fails a copy that takes the held level as a start
