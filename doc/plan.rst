Urtite-SAE plan
===============

Urtite-SAE is the scatter-add engine of our CXL memory-expansion buffer. The
host streams updates, each a 32-bit word address and a 32-bit addend, and the
engine sorts them, sums the addends of equal addresses and sends one
read-add-write request per 64-byte line to the DDR5 subchannel controller that
owns the line. Eight identical tiles do the sorting and summing, one for each
subchannel of the chip's four channels. The top level ``sae`` holds the eight
tiles, the feeder that broadcasts the host stream to them, 24 run buffers
(``fakeram7_64x256``, three per tile) with their muxing, the request port
pipelines and the APB registers.

We harden the engine on ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) in two
levels. The tile ``sae_tile`` is hardened once and placed eight times, and the
top is hardened around it. Together they hold about 225,000 placed cells.

What is seen at the ports and in the registers is specified in *Urtite-SAE
interface*, and the signals between the units of a tile in *Tile internals*.
This plan does not repeat them.

Operation
---------

Record flow
~~~~~~~~~~~

A record is a key (the word address) and an addend. The feeder registers each
host beat of four records at the west edge, each 64-bit lane only when its
keep bit is set, and works out, one stage ahead, which lanes belong to which
tile. An unkept lane keeps its old value, so a beat with one record moves one
lane of wires and not four. The tile is given by three key bits that the
interleave select s picks (``key[s+2:s]``). Because s is at least 4, all
sixteen words of a line go to the same tile.

The beat then reaches all eight tiles through two register stages, one per row
at the west spine and one next to each tile. The per-tile register loads its
4-bit keep field each cycle but loads its 256 data bits only when the new
keep is non-zero, which holds the data wires of an idle tile still. The feeder
takes a beat only when all eight tiles report room.

Inside a tile the records pass through four units in turn:

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Unit
     - Function
     - Rate
   * - Intake
     - Gathers the tile's records, in lane and beat order, into blocks of four
     - Up to 4 records per cycle
   * - Block sorter, segmented adder, compactor
     - Sorts a block with a three-stage bitonic network, folds equal keys and
       packs the survivors into the low lanes, then writes the block as one
       word into the fill buffer
     - 1 block per cycle
   * - Merger
     - Merges runs in pairs between two buffers, folding equal keys as they
       meet
     - 1 word read and 1 written per cycle
   * - Burst former
     - Groups the last pass by line and sends one two-beat request per line
       against the port credits
     - 1 request beat per cycle

Empty lanes of a block are filled with pad records, which copy the last
survivor's key and carry a zero addend. A stored word is therefore always
sorted and full. Pads only appear in the last word of a run, and they vanish
when the merger folds them into the real record with the same key.

A batch closes when its 64th word (256 records) is written, or when a flush
marker reaches the fill writer. The marker travels with the beats from the
feeder through the front end of the tile, so a flush covers the beats
accepted up to it and none after it. A marker with no record in front of it
since the last close closes nothing.

Merge passes
~~~~~~~~~~~~

A closed batch of 64 words starts as 64 runs of one word, and each pass halves
the number of runs:

.. list-table::
   :header-rows: 1

   * - Pass
     - Runs read
     - Longest run written
     - Cycles
   * - 1
     - 64
     - 2 words
     - 76
   * - 2
     - 32
     - 4 words
     - 76
   * - 3
     - 16
     - 8 words
     - 76
   * - 4
     - 8
     - 16 words
     - 76
   * - 5
     - 4
     - 32 words
     - 76
   * - 6
     - 2
     - 64 words, sent to the burst former
     - 80

The merger runs a pass as one continuous merge of two streams. Stream A takes
runs 0, 2, 4 and so on, and stream B runs 1, 3, 5. The run-pair index is put
above the key inside the merger, so consecutive pairs follow each other
without a bubble and no fold crosses a pair. Equal keys are folded in two
steps: a segmented sum within the output word, then a one-cycle loop that
folds the held partial sum into the next word (a 32-bit equality with the pair
index, a 32-bit add and a select). A run table beside the merger holds the
length of each run in words, and the read scheduler stops each stream at that
count. Folding therefore shortens the runs and the passes that follow.

The read scheduler fetches for whichever stream has fewer words in its
prefetch queue, counting reads in flight. Each queue holds at least one word
more than the read latency, so one stream can drain at a word per cycle while
the other waits. No key feeds back into a read address, which keeps the SRAM
out of the loop.

The pass that starts with at most two runs is the last. It writes nothing back
and sends its words to the burst former instead. The merge pipeline has no
stall signal. The merger counts the free places in the burst former's 16-word
input queue, takes one for each word that it reads in the last pass and gets
one back for each word that the burst former pops. Folding can turn two words
read into one word sent, so the merger also gives back one place for each
word read that produced no output word. Without that, the count leaks and the
tile hangs (a batch of 128 distinct keys sent twice loses 32 places).

Buffers and roles
~~~~~~~~~~~~~~~~~

Each tile has three buffers at the top, each with one port for either a read
or a write. A buffer is filling, a merge source or a merge destination, and
source and destination swap at each pass. The roles rotate between batches:

.. list-table::
   :header-rows: 1

   * - While
     - Buffer A
     - Buffer B
     - Buffer C
   * - Batch n merges
     - Merge, batch n
     - Merge, batch n
     - Fill, batch n+1
   * - Batch n+1 merges
     - Merge, batch n+1
     - Fill, batch n+2
     - Merge, batch n+1

The tile drives a fill port, a merge-read port and a merge-write port with a
buffer index for each, and the SRAM muxing at the top steers them onto the
three macros. Each SRAM sits behind the wrapper ``sae_sram_64x256``, and its
clock is gated by its access.

A small example
~~~~~~~~~~~~~~~

Take s = 4, so the tile is ``key[6:4]``. The host sends two beats and then
writes ``FLUSH``:

.. list-table::
   :header-rows: 1

   * - Beat
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 0
     - 0x83, +5
     - 0x12, +9
     - 0x03, +2
     - 0x83, +1
   * - 1
     - 0x05, -3
     - 0x03, +4
     - empty
     - empty

Key 0x12 goes to tile 1 and the other five records go to tile 0. Tile 0
builds two blocks, the first from beat 0 lanes 0, 2 and 3 and beat 1 lane 0,
the second from beat 1 lane 1:

.. list-table::
   :header-rows: 1

   * - Step
     - Word 0
     - Word 1
   * - Block as received
     - 0x83 +5, 0x03 +2, 0x83 +1, 0x05 -3
     - 0x03 +4
   * - Sorted
     - 0x03 +2, 0x05 -3, 0x83 +5, 0x83 +1
     - 0x03 +4
   * - Folded and padded
     - 0x03 +2, 0x05 -3, 0x83 +6, 0x83 +0
     - 0x03 +4, 0x03 +0, 0x03 +0, 0x03 +0

The flush marker closes the partial second block and then the batch, which
holds two one-word runs. With only two runs, pass 1 is the last. It folds the two 0x03 records to
+6 and drops the pads, and the burst former receives 0x03 +6, 0x05 -3 and
0x83 +6 as one word with ``bf_end``. Port 0 then sends two requests:

.. list-table::
   :header-rows: 1

   * - Request
     - ``req0_addr``
     - ``req0_mask``
     - First beat
     - Second beat
   * - 1
     - 0x0000000
     - 0x0028
     - word 3 = 0x00000006, word 5 = 0xFFFFFFFD, others 0
     - all 0
   * - 2
     - 0x0000008
     - 0x0008
     - word 3 = 0x00000006, others 0
     - all 0

Tile 1 closes a batch of one word and sends one request for line 0x0000001
with mask 0x0004 and word 2 = 9. The flush completes after the last of these
three requests has left its port.

Budgets
-------

Batch
~~~~~

A tile must process a 256-record batch in at most 480 cycles (the
``batch_cycles`` figure below). A record may take up to 16 cycles from its
read address to its write, but at 16 cycles five passes of 64 + 16 cycles end at cycle 400, and 32 lines of
two beats each cannot leave the last pass before about cycle 482. We build the
merge pipeline for 12 cycles instead:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Passes 1 to 5, each 64 reads and 12 cycles of latency
     - 5 x 76 = 380
   * - Pass 6: 64 reads, 12 of latency, 1 to close the last line, 2 request
       beats and 1 in the east port register
     - 80
   * - Batch
     - 460

The swap of read and write roles between passes takes one idle cycle, which
the table leaves out. The five swaps bring the batch to 465 cycles, still 15
inside the limit.

The block sorter width sets the number of passes. At 4 records a batch needs
six. A width of 8 removes one pass, at the cost of a larger sorter. A width of
2 adds a pass of at least 76 cycles and takes the batch beyond the 512-cycle
fill time below, so we do not use it.

Throughput
~~~~~~~~~~

At the full host rate of four records per cycle, eight evenly loaded tiles
each receive 0.5 records per cycle and fill a batch in 512 cycles. The previous
batch needs at most 465, so the merger waits for the fill and the engine
keeps up.

That holds only while a batch touches at most 32 lines, because the last pass
keeps its 80 cycles only while its requests fit in 64 beats. Beyond that the
request port sets the pace at two cycles per line. With uniform addresses over
a large region, a batch of 256 records touches about 256 lines and takes about
380 + 12 + 2 x 256 = 904 cycles. Three buffers cannot hide this behind the
next fill. The next batch can only start merging once the current one has
finished its last pass, because it needs the merger and a second buffer, and
its fill buffer is full after 64 words. A tile then finishes 256 records in
about 904 cycles, which sets the bound on the engine's rate for such traffic
given under Throughput in *Urtite-SAE interface*, and ``host_ready`` is held
low for the rest. The limit follows from three buffers per tile and two-beat
requests, which are fixed for this engine.

At quarter load (one record per cycle) a tile fills a batch in 2,048 cycles,
which is more than twice the 904 cycles of even a uniform batch, so the engine
keeps up.

At one request every two cycles the 16 credits of a port carry it through a
credit round trip of up to 32 cycles. The loop passes the east registers
twice, both 500 ps port budgets and the controller, and takes at least five
cycles before the controller acts. Eight credits would cover only 16 cycles.

Bench figures
~~~~~~~~~~~~~

The sustained workload run of the testbench sends four records in every beat.
Each beat addresses four different tiles, so a tile sees two records in four
cycles, and within a tile the keys are uniform over 32 lines. The run
prints two figures, which the limits bound:

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Bound
   * - ``FIGURE batch_cycles N``
     - Longest batch of 256 records, from the cycle that accepts the beat
       carrying its 256th record to its last request beat
     - At most 480
   * - ``FIGURE records_per_kcycle N``
     - Records accepted per 1,000 cycles, from the cycle in which all tiles
       have closed their first batch to the last host beat accepted
     - At least 4,000

The uniform full-rate run prints its accepted rate in the same way, against
the bound given under Throughput in *Urtite-SAE interface*.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin edge
     - Period in ``func``
     - Period in ``shift``
     - Drives
   * - ``clk``
     - West
     - 1.000 ns
     - 5.000 ns
     - Tiles, SRAMs, feeder, port registers, core registers
   * - ``pclk``
     - West
     - 10.000 ns
     - 5.000 ns
     - APB interface and its half of the crossing

The two clocks are asynchronous. An APB access crosses under a request and
acknowledge toggle pair with two-flop synchronizers, and each reset is
synchronized into the other domain. Nothing else crosses. Uncertainty is 30 ps for setup and 10 ps for hold on both clocks in
both modes. Setup must be met at SS with 5% OCV, and hold at SS and FF.

Mode ``func`` holds ``scan_en`` low. In mode ``shift`` both clocks run at
200 MHz with ``scan_en`` high.

Port budgets in ``func`` are set by what sits across each edge:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input and output delay
     - Left for our side at setup
   * - ``host_*``
     - West
     - 400 ps (the CXL transaction layer abuts the block)
     - 570 ps
   * - ``reqN_*``
     - East
     - 500 ps (the controllers are across the die)
     - 470 ps
   * - ``apb_*``
     - West
     - 4 ns
     - 5.97 ns
   * - ``scan_*``
     - West
     - Set by the flow
     -

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay from the ``clk`` pin to every flop and SRAM clock pin must
be at most 590 ps, with skew within 100 ps, counted flat across both levels.
We budget by arrival rather than by level, and each sink must land between
490 and 590 ps at SS. The budget below is set by segment, from the figures of
runs 7 and 12 (extracted, SS):

.. list-table::
   :header-rows: 1

   * - Segment
     - Run 7 and 12
     - Budget
   * - ``clk`` pin to the tile clock pins (top trunk)
     - 389 to 436 ps, seven BUFx24 stages about 105 um apart
     - At most 230 ps, spread 20 ps
   * - Tile clock pin to tile flops (tile tree)
     - 232 to 339 ps, spread 107 ps
     - 270 to 340 ps, spread 70 ps
   * - ``clk`` pin to the top's flops, by region
     - 191 to 838 ps, 48 gates each reaching flops over the whole die
     - 500 to 570 ps
   * - ``clk`` pin to the SRAM clock pins
     - On the top's register leaves
     - Inside the window of the flops beside them
   * - ``clk`` pin to the port registers
     - Up to 144 ps from their mean
     - Within 50 ps of the mean

The top's trunk is where the time goes. Each stage of run 12 took about 55 ps,
half of it in the wire, and the pin of a tile row was reached through seven of
them. A trunk of four stages on M7 with double width and spacing, placed by a
script that finds the tile pins by query, should fit in 230 ps (an estimate
from run 12's stage delays, not yet measured). The tile tree then
adds 270 to 340 ps, so tile flops land between 500 and 570 ps. The top's
clock gates are cloned by region, one copy for each tile row and strip, and
each copy stands at its registers, so that no gated branch crosses the die.
The top's registers then sit in the same window as the tile flops. The spread
that is left (70 ps) is the tile tree's, which must come down from 107 ps by
balancing its gated branches against its free ones.

The 530 ps mean sits 60 ps under the cap and 40 ps over the floor, which is
the room for corner and placement spread. The controllers run their trees
at 590 ps, so our port registers clock about 60 ps ahead of theirs, inside the
100 ps that the skew target allows. ``reqN_credit`` is registered at the east
edge with the other port registers rather than inside the tile, so the credit
input has the same short path from its pin as the request outputs.

The per-tile broadcast registers and the tile intake clock in the same window,
which keeps the 2,080 broadcast bits (eight tiles of 256 data and 4 keep bits)
out of hold repair. A budget by level does not work here. With the top
balanced to 300 ps at the tile pins and the tile adding up to 260 ps, tile
flops land up to 260 ps after the top flops, and far sinks reach about 625 ps.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
asynchronous at the pins. Each is synchronized into its domain and into
the other one by plain flops and then used as a synchronous reset, because
the ASAP7 scan flops have no asynchronous reset. Both clocks must therefore
run while a reset is asserted.

A core reset clears the feeder, the tiles, the port pipelines, the counters
and the core registers. The DDR controllers' request interfaces are reset with
``rst_n`` too, so that both sides of a credit port restart at 16 credits
together. An APB reset alone clears the APB interface and the core half of the
crossing, and the traffic and core registers carry on.

Either reset restarts both toggles of the APB crossing at 0. A transfer that
is open when a reset arrives ends with ``apb_pslverr``, or is dropped if
``presetn`` itself is low, so no access is performed twice or after the reset.
The minimum lengths and what the ports show during and after a reset are
specified under Clocks and resets in *Urtite-SAE interface*. The 4-cycle
``pclk`` minimum lets the two-flop synchronizer see the reset for at least one
cycle whatever the phase at which it arrives.

Scan and clock gating
---------------------

Every flop is a scan flop. The top has ten chains, nine on ``clk`` and one on
``pclk``, so no chain crosses between the clocks. A tile has two chains, which
the top links into its ``clk`` chains.

Every clock gate is an ICG cell behind the wrapper ``sae_clock_gate`` with its
test enable on ``scan_en``, so a shift clocks all flops. At least 90% of all
flops must sit behind a gate. To reach that, the data registers of each
pipeline stage load under the stage's valid, the per-tile broadcast data loads
only for a non-zero keep, and each SRAM clock is gated by its access. Flops
that must load each cycle, such as valid bits, keep fields and
synchronizers, make up the rest. The share is counted on the netlist as the
flops whose clock passes through an ``sae_clock_gate`` over all flops.

Floorplan
---------

The outline is 1.5 times as tall as it is wide. The tiles stand in four rows
of two. Row r holds subchannel 2r on the west and 2r+1 on the east, so the
request ports on the east edge come out in subchannel order with port 0 at the
north. The host stream, APB, clocks, resets and scan ports are on the west
edge.

A row contains, from west to east:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
     - Width
     - Orientation
   * - West strip
     - Feeder and broadcast spine
     -
     -
   * - Tile 2r
     - Subchannel 2r
     - 70 um
     - R0
   * - Mux strip
     - SRAM muxing of tile 2r
     -
     -
   * - Inner SRAM column
     - Two SRAMs of tile 2r, stacked
     - 33.25 um
     - R0
   * - Middle SRAM column
     - Third SRAMs of tile 2r and tile 2r+1, stacked
     - 33.25 um
     - R0 and MY
   * - Inner SRAM column
     - Two SRAMs of tile 2r+1, stacked
     - 33.25 um
     - MY
   * - Mux strip
     - SRAM muxing of tile 2r+1
     -
     -
   * - Tile 2r+1
     - Subchannel 2r+1
     - 70 um
     - MY
   * - East strip
     - Request and credit registers
     -
     -

The SRAM has its pins on one edge, and each SRAM faces its tile with that
edge (R0 east of a tile, MY west of it). The two third SRAMs in the middle
column face the inner column of their tile and reach its mux strip across that
column on M5 to M7, because the SRAM blocks only M1 to M4. A stack of two
SRAMs is 93.6 um high, which fits the 126 um row.

The fixed columns take 2 x 70 + 3 x 33.25 = 240 um of the 374 um width and
leave about 134 um for the four strips. Four rows and three channels of at
most 12 um take 4 x 126 + 3 x 12 = 540 um of the 561 um height.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply
   * - Tile
     - M1 to M5
     - Grid at M5 and below
   * - Top
     - M1 to M7, over the tiles on M6 and M7
     - M8 and M9

The beat and request pins of a tile are on its north edge. On M5, at a 48 nm
pitch, the 70 um edge offers about 1,460 tracks for its 565 beat and request
pins.

M6 budget
~~~~~~~~~

The top runs the beat and request buses along each row on M6, over the tiles
and SRAM columns. At a 64 nm pitch a 126 um row offers about 1,970 M6 tracks.
The buses that cross a row are the east tile's beat and the west tile's
request port. Over an inner SRAM column the third SRAM's bus joins them:

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
     - Share of M6
   * - East tile beat (``in_keep``, ``in_data``, ``flush``, ``in_room``)
     - 262
     -
   * - West tile request port (``req_*``, ``req_credit``)
     - 303
     -
   * - Across a row
     - 565
     - 29%
   * - Third SRAM to its mux strip (address, enables, write and read data)
     - 520
     -
   * - Across an inner SRAM column
     - 1,085
     - 55%

These counts hold only if the tile's north-edge pin order reads the same in
both orientations. With the beat pins on one half of the edge and the request
pins on the other, a mirrored tile's own request bus crosses its beat pins,
and about 845 wires cross the worst cut. The beat and request pins are
therefore interleaved along the whole north edge.

The rest of M6 over the inner columns must also pass the power vias from M8
and M9 down to the SRAMs' M4 supply straps. We check this cut in the
congestion map of the top's first global route. With the third SRAM on the
outer side of each tile instead, its three buffer buses would cross the tile
and a cut would need about 1,355 tracks (69%) before the power vias.

Sizes
~~~~~

We plan at 0.2 um2 per cell. A tile holds about 10,000 flops, and at 0.36 um2
per scan flop they alone take 3,600 um2. Even if the other 16,000 cells were
all NAND2-sized (0.06 um2) the tile would need 4,560 um2, or 0.175 um2 per
cell. Utilization is cell area over core area at the floorplan, with the scan
flops in. At the top the tiles and SRAMs count with their full area.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - Tile cells
     - 26,000 cells, 5,200 um2
   * - Tile core at 58%
     - 8,970 um2, planned as 70 x 126 um (8,820 um2, 59%)
   * - SRAMs
     - 24 x 33.25 x 46.8 um = 37,346 um2
   * - Top's own cells (feeder, SRAM muxing, port pipelines, APB)
     - 17,000 cells, 3,400 um2
   * - Top core at 53%
     - (8 x 8,820 + 37,346 + 3,400) / 0.53 = 210,000 um2, about 374 x 561 um
   * - Placed cells
     - 8 x 26,000 + 17,000 = 225,000

The first synthesis count replaces the estimate, and the outlines are derived
again from it.

==================  ==========  ================  =============  ==================
Basis               Tile cells  Top's own cells   Total cells    um2 per tile cell
==================  ==========  ================  =============  ==================
Plan estimate       26,000      17,000            225,000        0.2
First synthesis     64,114      38,158            551,070        0.147
==================  ==========  ================  =============  ==================

The first synthesis (LVT base, slow corner, with inferred clock gates) gave a
tile of 64,114 cells and 16,701 flops, about 2.5 times the estimate. Most of
the difference is storage that the estimate left out: the 16-word queue ahead
of the fill writer (4,096 flops), the burst former's 16-word input queue
(about 3,960 flops), the merger's two prefetch queues (2,048 flops), and the
pipeline registers of the ten-stage front end. The block sorter is a small
part (786 flops). A width of 4 is already the smallest that keeps the batch
time, and a width of 8 adds compare-exchange stages, so the width cannot bring
the tile near 26,000 cells. We therefore correct the planned size to the
synthesized one: about 64,000 cells per tile, 38,000 of the top's own, and
about 550,000 in total (about 600,000 placed instances with buffers and taps).
The outlines follow from it at the same utilizations: the tile is
109.3 x 168.5 um (57.8% at the floorplan) and the top 492.5 x 738.7 um
(52.8% with tiles and SRAMs at full area), still 1.5 times as tall as wide.

Power grid and IR drop
----------------------

Static IR drop must stay within 3% per rail. The drops of the two levels add
along the path from the top straps to a tile cell, so the limit is shared:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
   * - Tile
     - 1%
     - 6.3 mV
   * - Top
     - 2%
     - 12.6 mV

For IR analysis each SRAM is taken as 3 mW at 1 GHz, 72 mW for the 24. That
current enters the SRAM columns, where the top's grid competes with the
densest M6 bus traffic for via space.

Power targets
-------------

Standard-cell power, leaving out the SRAM macros, must stay within these
shares of its full-load value:

.. list-table::
   :header-rows: 1

   * - Load
     - Condition
     - Limit
   * - Full
     - Sustained workload run, four records per cycle
     - Reference
   * - Quarter
     - One record per cycle, uniform addresses
     - 40% of full load
   * - Idle
     - Clock running, all batches flushed
     - 15% of full load

We measure all three on the routed design of both levels at one corner, with
the switching activity that the testbench records. Full and quarter load take
their activity from the cycle in which all tiles have closed their first batch
to the end of the run. Idle takes it from a stretch after the final flush has
completed, with the clock still running. Leakage counts in all three and
weighs most at idle. SLVT cells are limited to 32% of all cells, and LVT is
not restricted.

Known risks
-----------

Broadcast fanout. Each host beat fans out to all eight tiles in each cycle.
The 2,080 bits of the per-tile registers need repeaters across the 374 um
width, and the clock-gate enables and operand isolation of those registers
add load and latency against the insertion-delay cap. The two-stage broadcast, the keep masks
computed a stage ahead and the common clock window for the broadcast registers
and the tile intake are there to contain this, and the first clock tree of the
top shows whether they do.

Merge loop through the top. The merger's reads and writes leave the tile
twice, once with the address to the SRAM muxing and the macro, and once with
the read data back. The only SRAM model is typical (0.7 V, 25 C, 218 ps clock
to output, 50 ps setup and hold), and sign-off derates it by 10%. After a
derated 240 ps clock to output and the 30 ps uncertainty, about 730 ps of the
cycle remain for the read data through the muxing, the wires and into the
tile's input register. Address and write data have 1000 - 30 - 55 = 915 ps
from the tile's output flop to the macro. Both margins are estimates, as are
all timing figures that involve the SRAMs, because the model does not cover
the SS corner at 0.63 V.
