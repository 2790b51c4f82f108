Tile internals
==============

The tile ``sae_tile`` turns its share of the host stream into sorted,
reduced read-add-write requests for one subchannel. Records flow through a
front end that builds sorted blocks into the fill buffer, a merger that runs
the merge passes between two buffers, and a burst former that turns the last
pass into requests. A batch controller hands buffers from one unit to the
next. This page fixes the signals between these units, so that each can be
built and tested on its own.

Units and files
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - Front end
     - ``sae_intake``, ``sae_block_sorter``, ``sae_segment_adder``,
       ``sae_compactor``, ``sae_fill_writer``
     - Gathers the tile's records into blocks of four, sorts each block,
       folds equal keys, packs the survivors into the low lanes with pad
       records behind them, and writes one word per block into the fill
       buffer. Reports ``in_room``
   * - Merger
     - ``sae_merger`` and its parts (``sae_merge_*``, ``sae_run_table``)
     - Runs the passes of one batch between its two buffers, and feeds the
       last pass to the burst former
   * - Burst former
     - ``sae_burst_former``
     - Groups the last pass's records by line, builds two-beat requests and
       sends them against the credit counter
   * - Batch controller
     - ``sae_batch_control``
     - Owns the three buffer roles, starts the merger on each closed batch,
       tracks flush markers and reports ``idle`` and ``flush_done``

A word is 256 bits holding four records, lane i in bits 64*i+63:64*i. The
buffers hold 64 words. Every word written to a buffer is sorted by key
across its four lanes, holds no key twice, and is full: empty lanes hold pad
records, copies of the last real record's key with a zero addend, and pads
occur only in the last word of a run.

Front end to batch controller
-----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Driver
     - Function
   * - ``fill_closed``
     - front end
     - Pulse: the fill buffer holds a closed batch of ``fill_words`` words
   * - ``fill_words[6:0]``
     - front end
     - 1 to 64; each word is a run of one word
   * - ``fill_flush``
     - front end
     - With ``fill_closed``: the batch was closed by a flush marker
   * - ``fill_marker``
     - front end
     - Pulse: a flush marker that closed nothing, because no record came
       before it since the last close
   * - ``fill_start``
     - batch controller
     - Pulse: ``role_fill`` now names an empty buffer, and the front end may
       write from address 0
   * - ``front_idle``
     - front end
     - No record is held in the front end outside the fill buffer. The batch
       controller also watches ``fill_en``, because words written into a
       fill buffer that has not closed yet are held too

At most one flush marker is in the tile's front end at a time, because the
top accepts no new flush until every tile has completed the last one. After
reset the fill buffer is open, and ``fill_start`` is needed only after a close.
``fill_closed`` comes in the same cycle as the batch's last ``fill_en``.

After ``fill_closed`` the front end writes nothing until ``fill_start``. It
never closes an empty batch. A batch closes when its 64th word is written or
when a flush marker reaches the fill writer. Markers stay in order with the
blocks through the front end.

Batch controller to merger
--------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Driver
     - Function
   * - ``merge_start``
     - batch controller
     - Pulse: merge the batch of ``merge_words`` one-word runs now in the
       buffer named by ``role_read``, using the buffer named by
       ``role_write``
   * - ``merge_words[6:0]``
     - batch controller
     - 1 to 64
   * - ``merge_swap``
     - merger
     - Pulse between passes, once every write of the pass is done: the batch
       controller swaps ``role_read`` and ``role_write`` in the next cycle,
       and the merger issues no access in that cycle
   * - ``merge_done``
     - merger
     - Pulse: the last pass has received its last read, so both buffers are
       free. The merger and the burst former may still hold the batch's last
       words, so the batch controller tracks a batch until its
       ``bf_batch_sent``
   * - ``merge_busy``
     - merger
     - High from ``merge_start`` to ``merge_done``

The merger drives ``mrd_*`` and ``mwr_*`` itself. Every pass reads the runs
of the source buffer from address 0 and writes its output runs from address
0 of the destination. The pass in which at most two runs remain is the last:
it writes nothing and sends its output to the burst former. A batch of one
word has one pass, the last.

Merger to burst former
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Driver
     - Function
   * - ``bf_valid``
     - merger
     - A word of the last pass
   * - ``bf_data[255:0]``
     - merger
     - Records in ascending key order, packed into the low lanes
   * - ``bf_keep[3:0]``
     - merger
     - Lanes that hold a record, a prefix (0001, 0011, 0111 or 1111). 0000 only with ``bf_end``, when the batch's last word folded away
   * - ``bf_end``
     - merger
     - With ``bf_valid``: the last word of the batch
   * - ``bf_pop``
     - burst former
     - Pulse: one word left the burst former's input queue
   * - ``bf_depth``
     - parameter
     - The input queue holds 16 words

The merger has no stall. It keeps a count of free places in the burst
former's queue, takes one for each word that it reads in the last pass and
gets one back for each ``bf_pop``. Folding can turn several words read into
fewer words written, so the merger also gives back the places of the words
that it never sends, and sends ``bf_end`` with the final word, even a
partial one. Keys in the last pass's output are unique within a batch.

Burst former and batch controller
---------------------------------

The burst former raises ``bf_batch_sent`` for one cycle with the second beat
of a batch's last request and keeps ``bf_empty`` high while its queue, its
line register and its request register are empty. The batch controller
uses them for ``flush_done``, ``evt_batch`` and ``idle``.
