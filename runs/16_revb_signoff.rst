Run 16: revision B signed off and recorded
==========================================

From a clean checkout of commit ae21ff6, with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` rebuilt the base, the
137 MHz revision and the 150 MHz grade, checked their final DEFs against the
released SHA-256, made revision B of each (run 15), passed its own checks and
then ran the whole sign-off of ``signoff/bnr_b.toml``, ``signoff/bnr_eco_b.toml``
and ``signoff/bnr_150_b.toml`` one after the other, each with ``--record``.
All three ended in SIGNOFF PASS. The lock check compared the project with the
locked files (0 of 63 missing or changed), and each run wrote its 19 main
figures to ``runs/signoff.csv``. The whole make took 139 minutes on 15
cores: about 10 for the builds and own checks, and 41 to 48 for each
sign-off run.

.. code-block:: text

   SIGNOFF PASS bnr_b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS bnr_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS bnr_150_b: 30 passed; not applicable: rebuilt, levels, faults, record

Each configuration takes its released revision's period with a setup
uncertainty of 0.227 ns, revision B's patched sources and bench, the golden
netlist as ``files.synth``, and a ``[frozen]`` table on the released final DEF.
The frozen check found 0 changes of ports, pins, pin order, outline, clock
tree and placement in each, and counted 3 cells added and none moved,
resized or removed. Logic is not kept, since the change is functional; the
equiv check proved each routed netlist equal to the golden netlist, and the
rtl check each equal to the patched RTL. Its note leaves 144 of 44,566
compare points to random runs: registers of the coring lookup's scaled
products and thresholds and of the level-0 reduce's vertical sums, the kinds
of the 141 points of release 1.1, and none in the settings unit.

The bench's twelve runs, with the boundary sweep in core_reset and
ring_reset, passed on the RTL and on the golden and routed netlists from
three random starts and from all ones (24 gate-level items in each run).
Coverage stayed at 100% of lines and 99.8% of branches, and each revision
drew the same mutants as in run 13: 30 of 30 general ones caught, 18 of 20
control ones, with 97 and 102 surviving and 108 proved equivalent.

.. list-table:: Sign-off figures, revision B against its released revision
   :header-rows: 1

   * - figure
     - bnr_b
     - base (run 9)
     - bnr_eco_b
     - ECO (run 10)
     - bnr_150_b
     - grade (run 12)
   * - period (ns)
     - 7.575
     - 7.575
     - 7.30
     - 7.30
     - 6.66
     - 6.66
   * - setup slack (ns)
     - +0.613
     - +0.613
     - +0.339
     - +0.339
     - +0.117
     - +0.117
   * - hold slack, slow (ns)
     - +0.113
     - +0.113
     - +0.225
     - +0.225
     - +0.132
     - +0.132
   * - hold slack, fast (ns)
     - +0.043
     - +0.043
     - +0.102
     - +0.102
     - +0.065
     - +0.065
   * - power (mW)
     - 106.96
     - 106.96
     - 110.75
     - 110.75
     - 120.35
     - 120.35
   * - static drop, VDD
     - 0.20%
     - 0.20%
     - 0.21%
     - 0.21%
     - 0.23%
     - 0.23%
   * - placed cells
     - 66,843
     - 66,840
     - 67,774
     - 67,771
     - 66,953
     - 66,950
   * - frame rate (fps)
     - 105.61
     - 105.61
     - 109.59
     - 109.59
     - 120.12
     - 120.12

Every figure but the cell count equals its released revision's. The worst
setup and hold ends are those of the released revisions: capture_hit of
coarse macro 1 to the window's lane registers at 7.575 and 7.30 ns, the core
reset's recovery at the level-0 macro 3 address registers at 6.66 ns, and
level-0 registers to the SRAM inputs for hold. The new paths set none of
them.

Unchecked
---------

The records were made in one make run; the release run (run 17) repeats the
sign-off with ``--release`` against these rows. The sign-off command's DRC
covered the kit's main and extra rules, with the SRAMs as black boxes and
density not checked, as in the earlier runs.
