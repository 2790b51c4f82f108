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
       buffers cannot overlap them, and the engine's rate falls to the
       bound given under Throughput in *Urtite-SAE interface*.
     - Medium
     - None within three buffers per tile and two-beat requests, which the
       requirements fix. The interface states the bound and the plan its
       cause, and quarter load keeps up.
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

Insertion-delay budget
----------------------

This section reviews the insertion-delay budget of the plan (section Insertion
delay), which puts every flop and SRAM clock pin between 490 and 590 ps at SS
by segment: a top trunk of at most 230 ps to the tile pins, a tile tree of 270
to 340 ps, and the top's own registers at 500 to 570 ps. The cases were worked
from the requirements, the plan's clock and floorplan sections and the
measured runs 7, 10 and 12. The plan carries none of the fixes yet.

Figures marked as estimates were computed, not measured. They use the kit's
LVT Liberty (SS at 0.63 V and 100 C, TT at 0.7 V, FF at 0.77 V), the
platform's correlation RC for M6 and M7 (about 12 ohm and 0.15 to 0.18 fF per
um at single width) and the kit's stock ``fakeram7_64x256`` view. The kit has
one RC set, so a wire has the same delay at every corner, while cell delay at
FF is 0.52 to 0.63 of SS and at TT 0.71 to 0.78. The requirements name no
corner for the 590 ps cap and the 100 ps skew. The cap binds at SS, where
every path is slowest. The skew limit, sign-off's port-register limit and the
clock slew limit also apply at the other corners, where the plan gives no
budget. The 490 ps floor is the plan's own and means nothing at FF, where the
sinks sit at about 310 to 375 ps (estimate, with the wire share of R16).

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15. The budget leaves 10 ps of skew room, not 60 and 40 ps
     - The trunk lands at 210 to 230 ps (at most 230 ps, spread 20 ps) and the
       tile adds 270 to 340 ps, so tile flops land at 480 to 570 ps rather than
       500 to 570 ps, and the earliest are under the 490 ps floor. With the
       top's flops at 500 to 570 ps, all sinks span 90 ps. The room is 20 ps
       under the cap and 10 ps under the skew limit, and any one of R16 to R20
       uses it up.
     - High
     - State the window as the union of the segments and keep margin in it (for
       example a trunk spread of 15 ps, the tile at 280 to 340 ps and the top
       at 510 to 570 ps, 75 ps in all).
     - Flat insertion-delay and skew check on the routed levels, with the
       arrivals by class (tile, top, SRAM, port) at SS, TT and FF
   * - R16. Four trunk stages need more than 230 ps
     - The path from the west-edge ``clk`` pin to the farthest tile pin is
       about 700 to 735 um on the 492.5 x 738.7 um outline (run 12 covered it
       in seven stages about 105 um apart). Four stages make segments of about
       184 um, and the wire part of a stage grows with the square of its
       length, so run 12's 55 ps stage does not carry over. Estimate (BUFx24,
       M6 and M7 at double width, 6.3 ohm and 0.17 fF per um): 61 ps a stage
       and 243 ps at SS, before the ``clk`` port's driving cell (about 37 ps in
       the tile's first tree) and the last leg. The same model gives 290 to 330
       ps for run 12's seven stages, which measured 389 to 436 ps. The trunk
       then reads about 270 ps at best and 300 to 350 ps if that gap stays, and
       the latest tile flops reach 610 to 690 ps against the 590 ps cap. The
       stage count matters little (243, 256 and 290 ps for four, five and seven
       stages at double width). The layer, the width and the detours decide it.
     - High
     - Derive the trunk from a stage model on its routed layers and lengths,
       with the port's driving cell and the last leg in it, and set the tile's
       maximum to the cap less the trunk's maximum (300 to 320 ps on these
       figures, not 340 ps).
     - A trial of the trunk alone, placed, routed and extracted on the top's
       floorplan, read at the eight tile pins before the tile tree is rebuilt
   * - R17. The trunk cannot run on M7 alone
     - M7 runs vertically in the kit and M6 horizontally, and M8 is kept for
       power. The 350 to 400 um of east-west run to the east tiles must be on
       M6, where the straps over the tiles leave three tracks in some gcells
       (run 12) and global routing without M8 ended with 12 M6 overflows. A
       wire at double width and spacing takes 0.144 um, more than two tracks.
       Run 12's trunk figures also come from a layout with 125,400 um of signal
       wire on M8.
     - Medium
     - Route the trunk's horizontal legs on M6 in the 12 um channels between
       rows (about 187 M6 tracks each) and its vertical legs on M7, with the
       tracks reserved before signal routing. R16's estimate is for that route.
     - Global and detailed route of the top with M8 kept for power, and a check
       that every trunk net keeps its rule and layers
   * - R18. The trunk's spread at the tile pins is budgeted at 20 ps and was
       measured at 37 to 47 ps
     - Run 12's trunk gave every pin the same stages and wire lengths and still
       spread 37 ps at the tree step (473.1 to 510.3 ps) and 47 ps extracted
       (389 to 436 ps). With 47 ps and the tile's 70 ps, tile flops alone span
       117 ps. One buffer drives both tiles of a row over about 150 um each,
       and the tile's root buffer follows the slew at its pin (BUFx16f at SS
       takes 37 ps at 40 ps of input slew and 60 ps at 280 ps, estimate). Run
       12 had 278.5 ps at the tile pins. A spread that comes from wire length
       keeps its size in ps at FF.
     - High
     - One trunk buffer for each tile pin, within about 50 um of it, with the
       routed lengths from the last branch point equal within a stated
       tolerance, and the 20 ps derived from that.
     - Flat check at the eight tile pins at SS, TT and FF
   * - R19. The tile's own figures include a driving cell that is gone in the
       flat design
     - The tile's latency is measured with the driving cell that its SDC puts
       on ``clk`` (about 37 ps of the tile's first tree), and its timing views
       count such a cell into every arc (about 25 ps). In the flat design the
       trunk's last buffer drives the pin instead. If the 270 to 340 ps carry
       the cell, tile flops land about 37 ps earlier than budgeted, at 443 to
       533 ps against the top's 500 to 570 ps, which is 127 ps of skew. A top
       balanced to the views is off by the same amount.
     - Medium
     - Define the tile's segment from the tile pin at the trunk's slew, and
       write the tile's views from an SDC without a driving cell on ``clk``, in
       one session for each corner.
     - Flat check compared with the tile's own report of the same sinks
   * - R20. Wire keeps its delay across corners and cells do not
     - A sink reached through W ps of wire moves about 0.4 W later at FF than
       one reached through cells alone. The host registers near the ``clk`` pin
       reach the window through delay cells, while the east-strip request and
       credit registers are about 450 to 800 um away. With 62 ps of wire on
       that path (R16's model) the east registers lag the west ones by 25 ps at
       FF, and with run 12's split (half of each stage in the wire, about 200
       ps) by 80 ps. The mean of the port registers follows the 2,424 on the
       east edge, so the 260 host registers sit 22 to 72 ps from it at FF,
       against sign-off's 50 ps at every corner. The plan gives the 50 ps at SS
       only.
     - High
     - Feed the top's regions, port registers included, from taps on the trunk
       at each row's buffer, so that they share its wire with the tiles, and
       hold the port registers within about 25 ps of their mean at SS.
     - Sign-off's clocks check at SS, TT and FF, and the flat check by class
   * - R21. The broadcast registers and the tile intake share a window but no
       clock path
     - A tile's broadcast register at the start of the window (500 ps) launches
       into an intake flop at its end (570 ps). The top's register tree and the
       trunk part at the ``clk`` pin, so CRPR credits only the port's driving
       cell (about 3 ps). With 5% OCV (570 x 1.05 less 500 x 0.95 is 123.5 ps),
       10 ps of uncertainty and the SDFHx1 hold time, hold needs about 72 ps
       past the register's output at SS and about 77 ps at FF (estimate). A
       short path from the west strip to a west tile takes 15 to 30 ps at FF,
       so a bit needs four or five delay cells, up to about 10,000 for the
       2,080 bits. The request and merge-write paths from the tiles into the
       strips have the same case. Run 12 already missed hold on ``in_data`` at
       FF (-38.1 ps). The window does not keep these bits out of hold repair,
       as the plan expects.
     - High
     - Clock each tile's broadcast registers from that tile's trunk branch, so
       that the shared trunk is credited, and bound in the budget how much
       later the intake flops may clock than the broadcast registers (for
       example 15 ps). Otherwise budget the delay cells and their area in the
       strips.
     - Flat hold at SS and FF with OCV on the 2,080 bits, and the count of hold
       cells on them
   * - R22. SRAM inputs need hold delay even on a shared leaf
     - The stock ``fakeram7_64x256`` view (typical only) asks 50 ps of setup
       and hold at each of its 264 inputs. At FF a register on the SRAM's own
       leaf gives about 35 ps from clock to output, so with 10 ps of
       uncertainty each input needs about 25 ps more, two delay cells, or about
       13,000 cells for the 6,336 inputs. Where the SRAM clock sits anywhere in
       the window of the flops beside it, as the plan allows, it can run 75 ps
       behind its registers at FF (estimate), and each input then needs about
       100 ps, seven or eight cells.
     - Medium
     - Clock each SRAM from the gate of its input registers, about 40 ps ahead
       of them. The window allows it, the short write path gives up 40 ps of
       setup and the read path (218 ps from clock to output) gains it.
     - Flat hold at FF on the SRAM inputs, and hold cells counted for each SRAM
   * - R23. The enables of the cloned gates have no budget
     - A copy placed at its registers is clocked ahead of them by its own delay
       and the local tree, about 110 to 170 ps at SS (ICGx4 at 39 to 65 ps and
       two buffer levels). One gate's enable now reaches copies in up to 16
       regions, so the farthest copy can be about 1,000 um from the enable's
       register, about 250 to 300 ps of buffered wire at SS (estimate). A cycle
       leaves about 660 ps after uncertainty, the 52 ps enable setup, the
       advance, 5% OCV (about 49 ps) and the register's output delay, and 350
       to 400 ps of it for logic to the farthest copy. Run 12's worst setup
       paths were gate enables (``select[0]`` into ``_55790_``), and the tile's
       ``u_merger.u_rank.word`` gate, 24 levels deep, missed with 180 ps of
       advance.
     - Medium
     - Budget the advance of each gate copy and its enable path, and let the
       flow duplicate an enable register by region where the farthest copy
       misses. The RTL is frozen, so the equivalence check must accept the
       duplicates.
     - Gating setup at SS with OCV, reported for each gate copy
   * - R24. Clock-pin slew at the tile pins and behind gates
     - Sign-off holds clock-pin slew to 60 ps at TT, and the requirements ask
       the tree to meet the SDC's clock-path limit at the slow corner.
       Estimates with R16's model: one BUFx24 driving two tile pins 150 um
       away, each with its 22 fF root, gives 89 ps at TT and 101 ps at SS, a
       buffer for each pin at 150 um gives 78 ps, and at 50 um 29 ps. The 184
       um trunk segments reach 51 ps at TT at double width and 84 ps at single
       width. An ICGx4 driving 30 fF gives 60 ps at TT and 92 ps at SS, and an
       SRAM clock pin alone is 25 fF. Run 12 read 278.5 ps at the tile pins.
     - High
     - One buffer for each tile pin within about 50 um, double width on the
       trunk, a load limit of about 20 fF on each gate, and a buffer after any
       gate that drives an SRAM.
     - The project's slew check at every pin of the tree, at each corner and
       mode
   * - R25. Only the flat check sees tile flops against top flops, and its
       reading is not defined
     - The requirements count every flop and SRAM clock pin, so the 100 ps
       covers tile flops against top flops and SRAMs. Sign-off at the top
       counts only the top's own registers and times the tile by its views, so
       it can pass a layout that fails flat. The plan does not say at which
       corners the flat check reads, whether the 5% derates are on, or whether
       the ``clk`` port's driving cell counts. With the late derate on, the
       budget's 570 ps reads 598.5 ps, and the late maximum against the early
       minimum reads 142 ps.
     - Medium
     - Define the flat check as nominal latencies from the ``clk`` pin (derates
       off, the port's driving cell counted in the trunk) at SS, TT and FF,
       over every flop and SRAM clock pin of both levels, failing on any sink
       it cannot read. OCV stays in the timing checks.
     - Flat insertion-delay and skew check, seen to fail once on a layout with
       one sink cut from the tree
   * - R26. The step that delays the top's branches trusts an arrival it may
       not get
     - In run 10 the step read the tile pins at 665 ps where the path report
       gave 265 ps, because its arrival query returned no value there. It added
       seven delay steps and the top's registers ended at a mean of 914 ps. The
       budget lifts the top's registers to the tiles' arrival with this step.
     - Medium
     - Read the tile pins' arrival from a timed path, and stop when a value is
       missing or differs from the path report.
     - The step run once with one tile pin unconnected, which must stop it
   * - R27. The port registers clock 60 ps ahead of the controllers
     - The requirements have the port flops balance with the controllers, whose
       trees run at 590 ps, and the plan puts ours at about 530 ps. Sign-off
       times the ports from our own mean arrival, so it does not see the
       offset. In the chip ``reqN_credit`` loses 60 ps of the 470 ps left for
       our side at setup, and the request outputs lose 60 ps of hold at the
       controller. The offset at FF follows the wire share of both trees, which
       the plan does not know.
     - Medium
     - Place the port registers as near the controllers' latency as the window
       allows, or state the offset at SS and FF in the integration notes and
       obtain the controllers' latency at FF.
     - Flat check of the port registers' mean against the controllers' stated
       latency at SS and FF, and the credit path timed with the offset
   * - R28. The tile's gated and free branches are to be balanced without a
       method
     - The tile must come from 107 ps of spread (run 7) to 70 ps. A gate adds a
       delay that follows its load (ICGx4 at SS 39 ps at 10 fF and 65 ps at 30
       fF, ICGx1 68 to 169 ps), and the tree builder balances gated against
       free branches only coarsely. Raising the early sinks by 38 ps also moves
       the gates further ahead of their flops, where the
       ``u_merger.u_rank.word`` enable already misses.
     - Medium
     - Bound each gate's load, pad early leaves after the tree one leaf net at
       a time, and report the spread of gated and free flops apart before the
       top is balanced to the tile.
     - The tile's latency spread, gated and free flops apart, and gating setup
       on the rank gate
   * - R29. Scan hops cross the window in shift
     - In shift every gate is open, and chains ordered by location hop between
       leaves at both ends of a tile's window, about 42 ps apart at FF
       (estimate). With OCV on the leaves below the shared root, a hop from an
       early to a late leaf needs about 40 ps past the flop's output. The
       tile's first tree took about 11,900 delay cells, mostly on scan hops,
       and went from 59% to 72% utilization.
     - Low
     - Order each chain by clock leaf, and count the hold cells against the
       utilization.
     - Hold at FF in mode ``shift``, and the hold cells counted for each level
   * - R30. The gate copies and delay above the gates cost idle power
     - Up to 768 copies (48 gates in 16 row and strip regions) add their clock
       pins to the free tree, about 0.85 mW at TT and 1 GHz before wiring and
       internal power (768 x 2.27 fF x (0.7 V)^2 x 1 GHz, estimate), all of it
       at idle. Delay that lifts the top's near regions to 500 ps, and the
       tile's early free branches by 38 ps, also runs at idle when it sits
       above the gates. Idle must stay under 15% of full load.
     - Low
     - Count the copies, place the balancing delay below the gates wherever it
       can go there, and read the idle and full-load reports for it.
     - Idle, quarter-load and full-load power reports from the testbench's
       activity
