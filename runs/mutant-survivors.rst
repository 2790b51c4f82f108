.. _mutant-survivors:

Mutant survivors of sign-off 1.6d
---------------------------------

With sign-off 1.6d and its default seed, the mutant check passed at both
levels but left survivors. The top's draw (run 17's sign-off, and run 19's,
which draws the same) caught 26 of 30 over all modules and 17 of 20 in
control logic. The tile's draw (run 15's sign-off) caught 27 of 30 with one
proved equivalent, and 16 of 20 in control logic. The top's report adds that
its survivors were not tried for differences that no output uses, because the
design is too large, so no survivor there was proved or set aside.

We answered each survivor with a test, or worked out why no test at the top's
ports can see it. For the second kind we also built the bench against a copy
of the RTL with the mutant written in by hand, ran all ten tests, and compared
every request beat, every ``host_ready`` change and every APB completion with
the unmutated run. Except where stated below, the two runs were the same in
every cycle.

New checks
~~~~~~~~~~

Tile survivor 12 (``rtl/sae_merge_select.sv:56``) keeps ``floor_valid_a`` high
from the start of a pass, with the floor of the previous pass. That floor is
in a later pair, so stream B may then send its second word before stream A has
sent any. This matters only when B is read first and A's first read waits,
which happens in a last pass that starts with no free place in the burst
former's queue and after a pass that ended on B. The ``credits`` test now
closes a batch of four words in rising key order behind a full batch of nearly
one line per record in every tile. Its first pass ends on B, so its last pass
reads B first, and with places coming back one at a time B gets the second
read as well. The mutant then sends B's words ahead of A's lower keys (its
sign-off log)::

  BENCH FAIL at 15296 ns: port 0 request 623 differs from the scoreboard

Tile survivor 23 (``rtl/sae_batch_control.sv:118``) writes one batch's marker
count, entry 2 of 32, at every batch close. A flush then ends early, or never,
if that batch still owes its requests when the next batch closes with another
count. The ``flush`` test now runs 17 rounds in every tile of a batch that
closes on its 64th word and a batch of 161 to 163 records over 4,096 lines that
a flush closes behind it. Each batch closes while the one before it still
waits or merges, and the next round starts before the flush has ended. With
34 closes in a row, every entry of the count is written while the entry before
it is still to be paid, wherever the rounds start. Sign-off's run of the
mutant ends::

  BENCH FAIL at 86632 ns: flush did not complete

In the hand-made copy we moved the faulty write to each of the 32 entries in
turn. For entries 6 and 8 to 16 an earlier step of the ``flush`` test already
fails, and the other 22 pass those steps and fail in the new rounds, on a
flush that never completes.

The first mutant run with these rounds then lost a catch. Tile mutant 95 of
the control draw (``rtl/sae_batch_control.sv:119``) stops a marker that
closed nothing from joining entry 18 of the counts, and it had been caught by
the ``flush`` test only because the later steps of that test happened to
reach entry 18 with such a marker. The new rounds shifted every tile's batch
count, and the mutant survived. The ``flush`` test therefore also runs 33
rounds of a full batch in every tile followed by a flush that finds no new
record, so that its marker joins the batch that has just closed and still
merges. In the hand-made copy the test then failed with the join removed from
each of the 32 entries in turn, every time on a flush that never completed,
and sign-off's run of mutant 95 ends::

  BENCH FAIL at 103212 ns: flush did not complete

Survivors that no test at the top's ports can see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Reason
   * - Top 15, ``sae_block_sorter.sv:88``, ``!first_keep`` stuck at 0 in
       one swap
     - Equivalent. In the else arm of ``(first_keep && second_keep) ? ... :
       !first_keep && second_keep``, a high ``second_keep`` already implies
       a low ``first_keep``
   * - Top 19, ``sae_sram_mux.sv:32``, the fill buffer's write pin high
       whenever it has the fill role
     - Changes the write pin only while the buffer's enable and clock are
       off. The three roles always name three different buffers, so the
       fill buffer has no other access
   * - Top 25, ``sae_clock_gate.sv:9``, an SRAM clock-gate enable stuck at
       1
     - Power only. The macro is clocked in every cycle, but ``ce_in`` still
       follows the access
   * - Top 26, ``sae_merge_rank.sv:113``, one term of ``mixed_equal`` at
       position 5
     - Equivalent for sorted words. The term needs leftover record 0 above
       all four word records and word record 2 at position 5, which puts
       leftover record 2 at or below word record 2, so left[0] <= left[2]
       <= word[2] <= word[3] < left[0]. Every stored word and every
       leftover is sorted
   * - Top 92, ``sae_merge_pack.sv:118``, the last pass writes its words to
       the buffer too
     - The extra writes go to the write-role buffer. Before the next batch
       starts, that buffer holds only what the previous pass read. After
       the start it is the new batch's destination, whose first pass writes
       every word that it later reads, starting a few cycles after the old
       batch's last write. The fill role never names it
   * - Top 94, ``sae_merger.sv:95``, ``merge_swap`` follows ``pass_end`` in
       every state
     - ``pass_end`` is high only in CLOSE. It comes from the flush beat of
       a pass that is not the last, three cycles or more after that flush
       moved the merger from DRAIN to CLOSE, and CLOSE waits for it
   * - Top 95, ``sae_block_sorter.sv:100``, reset of ``stage_marker[2]``
       lost
     - The marker register after the second stage keeps its value through
       reset. The next stage loads ``stage_valid[2] && stage_marker[2]``,
       and the same reset clears ``stage_valid[2]``
   * - Tile 11, ``sae_merge_fold.sv:140``, select of ``slot_last_pass``
       inverted
     - The two arms differ only in the first beat of a pass, which never
       completes a word. Only the burst queue's place count sees it. The
       place held for the batch's final word is taken at the batch's first
       beat instead of the last pass's first beat. The count comes out
       even, except in the first batch after a core reset that cut a pass
       other than the last, which can leave 15 of the 16 places until the
       next reset. That changes request timing under backpressure and
       nothing else
   * - Tile 93, ``sae_run_table.sv:27``, entry 24 of bank one written at
       every write to bank one
     - Bank one holds the run lengths written by passes 2 and 4, at most 16
       runs, and its lookups reach entry 21 at most. Entry 24 is never read
   * - Tile 103, ``sae_merge_pack.sv:171``, bit 6 of ``run_words`` stuck at
       0 in the adder
     - A pass writes only when it starts with more than two runs. After
       pass k a run holds at most 2^k words, and the batch, at most 64
       words, holds more than 2^k, so a written run has at most 32 words
       and ``run_words`` stays below 32
   * - Tile 104, ``sae_intake.sv:141``, a second marker behind a full block
     - A flush that comes with the beat that completes a block sends an
       empty block with a second marker. Both markers join the same batch,
       so its two ``flush_done`` pulses come in consecutive cycles. When
       the second comes, the top's flush register has already set that
       tile's bit or ended the flush, and a FLUSH write in that very cycle
       clears the bits without it, so it is never counted
   * - Tile 108, ``sae_fill_writer.sv:185``, ``marked_blocks == 0``
       inverted in ``batch_room``
     - The tile uses the closed-batch room rule while the batch is open,
       and the open-batch rule while a marker is on its way. The first
       lowers ``host_ready`` earlier, which the traces show in six of the
       ten tests. The second lasts only until the marker is written, after
       at most the 15 words queued ahead of it, and ``in_room`` takes seven
       cycles to reach the intake, so no more than eight blocks queue
       behind the marker before room falls

For survivor 108 we also tried the worst case: two full batches, a third
stalled behind them with a full fill queue, and the FLUSH write swept over the
cycles around the reopening of the fill buffer, with the host sending at full
rate to one tile. The mutant's fill queue never held more than its 16 entries,
and the bench passed. The specification promises the full host rate only for
evenly loaded tiles, and the workload run is the same in every cycle with the
mutant, so this survivor stays.

Survivors 11, 104 and 108 do change the tile's own ports (the timing of
``mrd_en``, a second ``flush_done`` pulse, ``in_room``), and survivor 92
changes ``mwr_en`` in the last pass. A bench of the tile alone could check
those. The tile is tested where it stands in the top, so they stay survivors.

Draws
~~~~~

=========================  ============  ============
Draw (needed)              Before        After
=========================  ============  ============
Top, all modules (26)      26 of 30      26 of 30
Top, control logic (14)    17 of 20      17 of 20
Tile, all modules (26)     27 of 30 + 1  29 of 30 + 1
Tile, control logic (14)   16 of 20      16 of 20
=========================  ============  ============

(+1 is a mutant that the tool proved equivalent.) The "after" column comes
from sign-off runs of bench, coverage and mutants at both levels with the new
tests, on the frozen RTL. Every mutant that was caught before is still caught,
and the tile's mutants 12 and 23 are caught now. The bench passed all ten
tests at both levels, coverage is unchanged (99.1% of lines and 99.0% of
branches at the top, 98.9% and 98.7% at the tile), and so are the workload
figures (``batch_cycles`` 475, ``records_per_kcycle`` 4,000). The ``flush``
test now runs 91,192 cycles (31,432 before) and 4.0 s in sign-off's bench,
against 10 s allowed, and ``credits`` runs 16,572 cycles (11,112).

Not checked: the gate-level runs were not repeated with the longer tests.
Run 17's gate-level ``flush`` runs took about 12 s each at the top for 31,432
cycles, so about 36 s can be expected now.
