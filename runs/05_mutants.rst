Run 5: mutants and coverage on the first full RTL
=================================================

The sign-off command's mutant and coverage checks ran on the RTL with the
testbench's ten runs (CI of commit 9091274; coverage on the same RTL).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 35 s
   lines 98.9% (1293 of 1308), branches 99.5% (415 of 417)

Three control mutants survive. Each changes logic whose value the schedule
never lets differ, so no input sequence tells it apart, and a better test is
not possible:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no output changes
   * - bnr_detail1, feed_start inverted as the load condition of feed_first,
       feed_row and feed_parity
     - the three registers then copy the window descriptor in every cycle
       but the start, and the descriptor is held for the whole window
   * - bnr_expand1, frame_tick stuck at 1 in the load of request_valid
     - request_active and the pair select change only at frame starts, so
       loading in every cycle gives the same value
   * - bnr_window, row_odd stuck at 0 in memory_b
     - odd windows then also read the G2 source B; in five-lane windows the
       reduce already selects B, and in the last window both sources hold
       the same G2 row, so the extra reads change no sample

An earlier draw of the same check also left feed_active stuck at 1 in
bnr_detail1's sample_first: the bilateral gates its boundary pulse with the
sample's valid bit, so the pulse never leaves the unit while no sample flows.

The uncovered lines lie in the bilateral's two constant functions that build
the bias words of its adder trees. The two uncovered branches are the
bilateral's upper clamp of E2 + B1 and the scan bypass arm of the reset
synchroniser, which the testbench never takes because scan_mode stays 0.
