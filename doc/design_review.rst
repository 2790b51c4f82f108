Urtite-SAE design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and recomputed
its budgets, and each finding below comes with the case that fails. The plan
carries every fix. R12 to R14 are later cases against the port and tile
contracts, handled in the same way. Runs named ``+test=...`` are runs of the
testbench ``tb/sae_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. A clock budget by level breaks flat skew and the port registers
     - The top tree is balanced to 300 ps at the tile pins, SRAM gates and
       top flops, and the tile adds up to 260 ps. Tile flops land 165 to
       260 ps after the top flops (limit 100 ps), far sinks reach about
       625 ps (limit 590 ps), the credit register in the tile sits 250 ps
       from the other port registers, and the 2,080 broadcast bits miss hold
       by about 180 ps.
     - High
     - Budget by arrival. All sinks land between 490 and 590 ps, the tile
       tree takes about 200 ps, the top sinks are delayed to the tiles'
       arrival and ``reqN_credit`` is registered at the east edge.
     - Flat insertion-delay and skew check and flat timing on the routed
       levels
   * - R2. The APB toggle handshake repeats an access after a reset of one
       domain
     - A write toggles the request. ``presetn`` falls before the acknowledge
       returns, the request reloads to 0 and the core sees a new toggle and
       writes twice. After an odd number of accesses, a core reset alone
       clears the acknowledge while the request stays 1, and the core replays
       the last access.
     - High
     - Each reset is synchronized into the other domain, either reset
       restarts both toggles at 0 and an open transfer ends with
       ``apb_pslverr``. The core reset lasts at least 64 ``clk`` and 4
       ``pclk`` cycles.
     - ``+test=resets`` (each reset alone and both together, in each cycle
       of a transfer, then an access in the first cycle after), ``+test=apb``
   * - R3. A per-tile broadcast register keeps its last keep mask
     - Tile 5 gets one record (key 0x1234, addend 7) in beat 0 and nothing in
       beat 1. The register loads only for a non-zero keep, so beat 1 shows
       beat 0 again, and the tile adds 7 once more in each cycle after the
       host stops.
     - High
     - The 4-bit keep field loads each cycle and only the 256 data bits
       are gated.
     - Scoreboard in every run, ``+test=directed`` (single records between
       empty beats and idle cycles)
   * - R4. Fixed-length runs padded with pad words lengthen the passes, and an
       empty flush makes a request
     - A hot word folds the first runs to one record. Pad words for the rest
       of a run can only be written when the next pair's first record
       arrives, so passes 1 to 5 overrun by 1, 3, 7, 15 and 31 cycles (about
       541 cycles a batch). A flush of an empty fill buffer writes pads with
       no survivor to copy, and they fold into a request for key 0 on each
       tile.
     - High
     - A run table holds the length of each run, pads only fill the last
       word of a run, and a flush that finds no record closes nothing.
     - ``+test=directed`` (hot key, flush after one record, flush on an idle
       engine), ``+test=flush`` (flush in the cycle in which the 64th block is
       written)
   * - R5. The 480-cycle batch fails at a 16-cycle merge latency
     - Five passes of 64 + 16 cycles end at cycle 400. In the last pass the
       64 beats of 32 lines end no earlier than cycle 482 to 484.
     - Medium
     - The merge pipeline is built for 12 cycles. Passes 1 to 5 take 76
       cycles, the last pass 80, a batch 460.
     - ``+test=workload``, figure ``batch_cycles`` at most 480
   * - R6. A read scheduler driven by keys puts a loop through the SRAM
     - Fetching for the stream whose last key is smaller needs that key,
       which returns two or three cycles after its read. In a pass of two
       32-word runs, 62 of the 64 reads wait, and the pass takes 140 to 200
       cycles.
     - Medium
     - Fetch for the stream with fewer words in its prefetch queue, counting
       reads in flight. Each queue holds at least the read latency plus one
       word.
     - ``+test=stream_order`` (all keys of one stream below all keys of the
       other), pass length measured
   * - R7. Eight credits cannot carry one request every two cycles
     - The credit loop through the east registers and 500 ps each way takes
       at least 5 cycles before the controller acts. A controller that
       returns credits when it retires the DRAM access stretches the last
       pass to at least 136 cycles, and ``records_per_kcycle`` falls to
       about 3,700.
     - Medium
     - 16 credits after reset, and a stated contract that each credit
       returns within 28 cycles at the port, which with the block's own four
       cycles makes the 32-cycle loop that 16 credits cover (the point of
       return is corrected by R12).
     - ``+test=workload`` at the worst-case credit latency, ``+test=credits``
       with slow credits
   * - R8. The room threshold undercounts the beats in flight
     - A tile that takes all four records of every beat fills in 64 beats.
       After it decides to stop, 4 or 5 more beats arrive, and the threshold
       covered 3.
     - Medium
     - The threshold is 5 beats (20 records), plus one beat for each
       register added to the ready loop.
     - ``+test=directed`` (one tile receives every record of every beat)
   * - R9. Uniform addresses at full rate cannot keep up with three buffers
     - With about 256 lines a batch the last pass needs 512 port beats, and
       a batch takes about 900 cycles against a 512-cycle fill. Three
       buffers cannot overlap them, and the engine runs at about 2.3
       records per cycle.
     - Medium
     - None within three buffers per tile and two-beat requests, which the
       requirements fix. The plan states the rate and its cause, and quarter
       load keeps up.
     - ``+test=uniform`` (prints the rate), ``+test=quarter``
   * - R10. The buses of an outer SRAM cross every tile
     - With the third SRAM on the outer side of a tile, its fill, merge-read
       and merge-write buses (about 790 wires) cross the tile. With the beat
       and request buses a cut needs about 1,355 of 1,718 M6 tracks before
       the power vias.
     - Medium
     - Both third SRAMs share a middle column and reach their tiles over the
       inner SRAM columns on M5 to M7.
     - Congestion map of the top's first global route
   * - R11. 0.15 um2 per cell cannot hold the tile's flops
     - About 10,000 scan flops at 0.36 um2 take 3,600 of the 3,900 um2
       planned for the whole tile.
     - Medium
     - Plan at 0.2 um2 per cell (tile about 70 x 126 um, top about
       374 x 561 um) and replace it with the first synthesis count.
     - Cell and area count of the first synthesis, floorplan derived from it
   * - R12. A credit returned on entry to the controller queue lets the queue
       overflow
     - A controller with a 16-entry queue returns a credit as each request
       enters it. The tile sends 16 requests and gets 16 credits back. A
       drain stall holds the queue full, the tile sends a 17th request, and
       the queue overflows and loses an update.
     - High
     - The controller reserves 16 request slots for the port and returns a
       credit when a request leaves its slot.
     - ``+test=credits`` (bench controller with 16 slots and no more, and an
       overflow check)
   * - R13. Folded words in the last pass never return their burst-queue
       places
     - A batch of 128 distinct addresses, each sent twice. The last pass
       reads 64 words and sends 32, so 32 places in the burst former's
       16-word queue are never given back. The count reaches zero, the
       merger stops reading and the tile hangs.
     - High
     - The merger gives back a place for each word read that produces no
       output word.
     - Merger unit test, ``+test=directed`` (128 distinct addresses sent
       twice)
   * - R14. A flush that is not carried in order with the beats completes
       early
     - The host sends one record for tile 3 and writes ``FLUSH`` in the next
       cycle. The flush reaches the tile while the record is still in the
       block sorter, finds an empty fill buffer and closes nothing.
       ``FLUSH`` reads 0 again before the record's request is sent, and the
       record waits for the next batch.
     - High
     - A flush marker travels in order with the beats from the feeder
       through the front end of the tile, and the flush completes after the
       requests of the records that it covers.
     - ``+test=flush`` (flush while records sit between the intake and the
       fill buffer)
