Releases and released revisions
===============================

The block has had five releases. Release 1.4 ships revision B of the three
speed grades, the square derivative and revision R, release 1.3 shipped the
first two, release 1.2 revision B alone, and releases 1.0 and 1.1 stay as the
records of the base, the ECO revision and the 150 MHz grade that they shipped.

Releases
--------

Release 1.4 is commit 94b06d7. It ships revision B of the three speed grades,
the square derivative bnr_square and revision R bnr_retain, the 132 MHz
product with per-plane detail retention. From a clean checkout of it,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt the released databases with
their DEF hashes, made revision B of each, the square and revision R, passed
the own checks of all five, and ran ``signoff run`` with ``--release`` on
``signoff/bnr_b.toml``, ``signoff/bnr_eco_b.toml``, ``signoff/bnr_150_b.toml``,
``signoff/bnr_square.toml`` and ``signoff/bnr_retain.toml``. All five ended in
**SIGNOFF PASS** (run 25), in 86 minutes on 15 cores, and every final DEF of
the build equals its earlier one byte for byte. ``make handoff`` wrote and read
back the views of the five databases.

Release 1.3 is commit 8437b27. It ships revision B of the three speed grades
and the square derivative bnr_square. From a clean checkout of it,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt the released databases with
their DEF hashes, made revision B of each and the square, passed the own
checks of all four, and ran ``signoff run`` with ``--release`` on
``signoff/bnr_b.toml``, ``signoff/bnr_eco_b.toml``, ``signoff/bnr_150_b.toml``
and ``signoff/bnr_square.toml``. All four ended in **SIGNOFF PASS** (run 20),
in 56 minutes on 15 cores, and every final DEF of the build equals its
earlier one byte for byte. ``make handoff`` wrote and read back the views of
the four databases.

Release 1.2 is commit 0a25474, and it ships revision B of all three speed
grades. From a clean checkout of it, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt the released databases with their DEF hashes, made revision B of
each, passed their own checks, and ran ``signoff run`` with ``--release`` on
``signoff/bnr_b.toml``, ``signoff/bnr_eco_b.toml`` and
``signoff/bnr_150_b.toml``. All three ended in **SIGNOFF PASS** (run 17). The
whole make took 54 minutes on 15 cores. At a release the sign-off command
leaves the kit's extra DRC rules out for a design of this size. They passed
in run 16 on the same layouts, so ``make signoff`` without ``--release`` takes
about two and a half hours. ``make handoff`` wrote and read back the views of
the three revision B databases.

Release 1.1 is commit b909c64, with the base, the ECO revision and the
150 MHz grade, all three **SIGNOFF PASS** with ``--release`` from a clean
checkout (run 13). Release 1.0 is commit 3f0a96c, with the base and the ECO
revision, both **SIGNOFF PASS** with ``--release`` (run 11). Both carry the
copy defect of review item H1.

The repository keeps no tags, so a release is named by its commit.

Released revisions 1.0 and 1.1
------------------------------

The frozen base is commit 895a19d, signed off in run 8. Its RTL and layout
scripts are unchanged since, except that the floorplan's outline, channel
heights, macro places and pin ranges became fixed settings (commit d40b7d5),
which give the same final DEF. make rebuilds it exactly (SHA-256
432b4b89...). The ECO revision is the routed base after the scripted rounds
in ``eco/``, signed off by ``signoff/bnr_eco.toml``. The 150 MHz grade is the
routed base after the rounds in ``eco/grade150/``, signed off by
``signoff/bnr_150.toml`` at 6.66 ns. Its first round reads the routed base,
not the ECO revision, so that every cell it touches counts against the base.
The rounds of both are logged in ``runs/eco_rounds.rst``. These
configurations stay as the records of releases 1.0 and 1.1, and
``make signoff-released`` still signs them off. All three carry the copy
defect of review item H1, which revision B corrects.

.. list-table::
   :header-rows: 1

   * - target
     - base, 7.575 ns
     - ECO revision, 7.30 ns
     - 150 MHz grade, 6.66 ns
   * - setup slack
     - +0.613 ns (run 9, 79e1843)
     - +0.339 ns (run 10, aed7d18)
     - +0.117 ns (run 12, f85ce5a)
   * - hold slack, slow and fast
     - +0.113, +0.043 ns (run 9)
     - +0.225, +0.102 ns (run 10)
     - +0.132, +0.065 ns (run 12)
   * - ECO rounds
     -
     - 1,023 cells (1.53%): 931 added, 92 resized (run 10)
     - 153 cells (0.23%): 110 added, 43 resized (run 12)
   * - equivalence
     - synthesized, placed and routed netlists proved equal to the RTL
     - routed netlist proved equal to the base's and to the RTL
     - routed netlist proved equal to the base's and to the RTL
   * - final cells
     - 66,840
     - 67,771
     - 66,950
   * - static IR drop, VDD
     - 0.20% (2.4 mV)
     - 0.21% (2.49 mV)
     - 0.23% (2.72 mV)
   * - power on the workload
     - 106.96 mW
     - 110.75 mW
     - 120.35 mW
   * - routing, DRC, LVS
     - 0 violations, 0 markers, passed
     - the same
     - the same

Equivalence
-----------

The equivalence checker proved revision B's golden netlist equal to the
patched RTL, and the routed netlist of each revision B equal to both the
golden netlist and the patched RTL (``make revb-own-checks``, run 15). The
same job found the base's unpatched synthesized netlist different from the
patched RTL, as it must. Sign-off's equiv check proved each revision B's
routed netlist equal to the golden netlist. Sign-off's rtl check, which
compares the routed netlist with the patched RTL, passes for each with a
note. 144 of its 44,566 compare points rest on 64 random runs of 20,000
cycles rather than on a proof. They are registers of the coring lookup's
scaled products and thresholds and of the level-0 reduce's vertical sums,
the same kinds as the 141 points of the released revisions (review item
G3), and none lies in the settings unit. Those points are among those that
the equivalence checker proved.

For the released revisions the checker proved the base's synthesized, placed
and routed netlists equal to the RTL, and the routed netlists of the ECO
revision and of the 150 MHz grade equal to both the RTL and the base's routed
netlist (``make own-checks``, ``eco-own-checks``, ``grade150-own-checks``).

Mutants
-------

Each revision's sign-off draws its mutants, and a clean rebuild can draw
again. In run 16 the three revision B configurations drew the same 30
general and 20 control mutants as the released revisions in run 13. All
general ones and 18 control ones were caught. The survivors are control
mutants that change logic whose value the schedule never lets differ, so no
input sequence tells them apart (run 5).

.. list-table::
   :header-rows: 1

   * - mutant
     - why no input sequence reaches it
     - outcome
   * - bnr_detail1: feed_start inverted as the load condition of feed_first
       (97)
     - the registers then copy the window descriptor in every cycle but the
       start, and the descriptor is held for the whole window
     - survived in every revision (runs 9 to 13 and 16)
   * - bnr_expand1: frame_tick stuck at 1 in the load of request_valid (102)
     - request_active and the pair select change only at frame starts, so
       loading in every cycle gives the same value
     - survived in every revision (runs 9 to 13 and 16)
   * - bnr_detail1: feed_active stuck at 1 in sample_first (108)
     - the bilateral gates its boundary pulse with the sample's valid bit, so
       the pulse never leaves the unit while no sample flows
     - proved equivalent in every revision in runs 13 and 16; a survivor of
       the ECO revision in a clean make signoff of release 1.0 (review item
       G4)
