Urtite-SAE integration notes
============================

Urtite-SAE (``sae``) is a hard block of the CXL memory-expansion buffer. It
takes scatter-add updates from the CXL transaction layer on its west edge and
sends read-add-write requests to the eight DDR5 subchannel controllers on its
east edge, one request port each. Inside are eight hardened tiles
(``sae_tile``) and 24 SRAMs (``fakeram7_64x256``).

Ports, registers and the behavior at them are specified in *Urtite-SAE
interface*. These notes cover what the chip has to provide around the block.
The tile is signed off in run 15 and the top in run 21, which was built on
run 15's tile. The top's timing, slew, clock and IR figures below come from
the whole sign-off runs of runs 19 and 20 where a table says so; run 21's
sign-off meets every limit with figures close to them (*Runs*, top with a
quicker global route). The flat clock figures and flat timing come from the
project's checks on run 21, the power at the three loads too. The runs
are described in *Runs*.

Outline and placement
---------------------

The outline of runs 16 and 17 is 488.16 x 732.24 um, 1.5 times as tall as it
is wide. The tiles (109.296 x 168.48 um each, run 15) stand in four rows of
two, with three SRAM columns between the tiles of a row and 10.8 um channels
between the rows. Row 0 is at the north.

The block is placed in orientation R0, with its west edge facing the
transaction layer and its east edge facing the controllers. The pin plan
below holds only in R0.

The LEF view obstructs the whole outline on every metal layer from M1 to M9,
and on the threshold-voltage layers. The chip routes nothing across the
block and reaches the signal pins from the west and east edges only.

Pins
----

Every signal pin sits on the west or the east edge, on M4 and M6 in turn.
The LEF view holds the exact positions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Band
     - Pins
   * - West
     - Upper third
     - ``pclk``, ``presetn``, ``apb_*``
   * - West
     - Middle third
     - ``host_*``, with ``clk`` and ``rst_n`` at its centre
   * - West
     - Lower third
     - ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
   * - East
     - Band of tile row r (r = 0 at the north), upper half
     - Port N = 2r, from the south ``reqN_credit``, ``reqN_valid``,
       ``reqN_last``, ``reqN_addr``, ``reqN_mask``, ``reqN_data``
   * - East
     - Band of tile row r, lower half
     - Port N = 2r+1, in the same order

The west edge holds 368 pins and the east edge 2,424 (303 per port). The
controllers are best placed in the same north-to-south order as their ports,
which keeps the 500 ps port budgets within reach.

``VDD`` and ``VSS`` have their pins on M9 only, as vertical straps over the
height of the core, 1.6 um wide, with the VSS strap 2.0 um west of each VDD
strap. Each pair repeats every 10.8 um, which gives 45 straps for each net in
run 17. Run 16 and earlier runs had a 21.6 um pitch. The chip grid connects to
these straps.

Layers
------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - Tile
     - M1 to M5 (run 15 routes on M2 to M5)
     - Grid at M5 and below, pins on M5 joined by the top's M6 straps
   * - SRAM
     - Pins on M4, obstructs M1 to M4
     - Pins on M4 joined by the top's M5 straps
   * - Top
     - M1 to M7, over the tiles on M6 and M7 (run 17 routes on M2 to M7,
       none above M7)
     - M1 and M2 rails, M5 straps every 5.4 um, M6 and M7 every 10.8 um,
       M8 and M9 every 10.8 um carrying power only

M8 and M9 carry no signal wire in runs 14, 16 and 17.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - West, middle
     - 1.0 GHz
     - 200 MHz
     - Tiles, SRAMs, feeder, port registers, core registers
   * - ``pclk``
     - West, upper third
     - 100 MHz
     - 200 MHz
     - APB interface and its half of the crossing

The two clocks have no phase relation. Timing assumes each clock pin is
driven like an ASAP7 ``BUFx4`` cell.

Latency. The port budgets count from the mean clock arrival at the block's
port registers, not from the clock pin. The chip should therefore clock the
flops that face the block (the controllers' request interfaces and the
transaction layer) at that mean arrival. The specification caps the insertion
delay from ``clk`` at 590 ps to every flop and SRAM clock pin, with 100 ps of
skew counted flat over both levels, and holds the port registers within
50 ps of their mean. The plan puts that mean at about 530 ps at SS, and the
controllers run their trees at 590 ps.

Run 17 meets the port-register limit but not the insertion delay. Its clock
arrivals, from its sign-off run and from ``make check-clock`` on run 15's
tile in run 17's top (both extracted):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk``, mean arrival at the 2,694 port registers
     - 740.7 ps
     - 576.5 ps
     - 481.9 ps
   * - ``clk``, port registers from their mean (limit 50 ps)
     - 42.5 ps
     - 43.8 ps
     - 41.9 ps
   * - ``pclk``, mean arrival at the 83 APB port registers
     - 188.2 ps
     - 143.2 ps
     - 117.9 ps
   * - ``pclk``, port registers from their mean (limit 500 ps)
     - 10.7 ps
     - 4.0 ps
     - 3.1 ps
   * - ``clk``, flat insertion delay to every sink (limit 590 ps)
     - 546.2 to 785.2 ps
     - not measured
     - not measured
   * - ``clk``, tile flops, flat
     - 632.7 to 775.8 ps
     - not measured
     - not measured

The flat skew is 239.0 ps, and the latest sink is the clock pin of SRAM
``g_sub[0].u_sram_0``. In run 20 the same check reads 846.7 ps there and
261.8 ps of skew, because the routing ECO put two delay buffers ahead of
that SRAM's clock gate for setup on its enable. In run 21, whose ECO places
no such buffer, it reads 810.6 ps at a tile register and 225.4 ps of skew. The request-port registers hang on a trunk of their
own from the ``clk`` pin, delayed to the mean arrival of the other
registers, which brought the port registers from 143.0 ps around their mean
in run 16 to 42.5 ps in run 17 (SS). The mean itself stays near 740 ps at
SS, well above the plan's 530 ps. With the controllers at 590 ps, run 17's
port registers would clock 150.7 ps after theirs at SS. That offset comes
out of the outside budgets, as setup on the request outputs and as hold on
``reqN_credit``, unless the chip balances the controllers to the mean above.

Inside a tile, run 15's port registers clock a mean of 308.3 ps after the
tile's clock pin at SS (234.4 ps at TT, 193.3 ps at FF), within 37.4 ps of
that mean.

``pclk`` has no latency contract beyond its port budgets.

Sign-off holds the slew at every clock pin to 60 ps at TT. Run 19 reaches
37.6 ps on its 6,231 clock pins, and run 15's tile 41.5 ps. Run 19's port
registers stand within 40.3 ps of their mean at SS (mean 744.3 ps), 31.5 ps
at TT and 28.9 ps at FF.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers on
each port. The outside delay is what the chip may take of the cycle, and the
inside share is what is left for the block at setup after the 30 ps
uncertainty. The block's timing holds for the drivers and loads below, so
a longer wire at a pin must be buffered by the chip next to the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay, in and out (``func``)
     - Inside at setup
     - Assumed driver and load
   * - ``host_*``
     - 400 ps (the transaction layer abuts the block)
     - 570 ps
     - ``BUFx4``, 5 fF
   * - ``reqN_*``
     - 500 ps (the controllers are across the die)
     - 470 ps
     - ``BUFx4``, 10 fF
   * - ``apb_*``
     - 4 ns
     - 5.97 ns
     - ``BUFx2``, 5 fF
   * - ``scan_in``, ``scan_out``
     - 2 ns of the 5 ns shift cycle in ``shift``, a nominal 50 ps in ``func``
     -
     - ``BUFx2``, 5 fF
   * - ``scan_en``
     - 300 ps in ``func``, held at 1 in ``shift``
     -
     - ``BUFx2``
   * - ``rst_n``, ``presetn``
     - Asynchronous, 1 ns to the synchronizers
     -
     - ``BUFx2``

The minimum delay is 0 on every port, so the outside must hold its data for
at least the hold time after the block's port registers clock. In mode
``shift`` the host, request and APB ports keep their ``func`` delays. Every
port that switches has a buffer of its own between the pin and the logic
(run 19, sign-off).

Port paths in run 19's sign-off, worst of each kind in ``func``:

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - TT
     - FF
   * - Output setup
     - +257.4 ps (``host_ready``)
     - +322.0 ps (``req4_addr[11]``)
     - +358.8 ps (``req4_addr[11]``)
   * - Output hold
     - +62.5 ps (``req1_data[128]``)
     - +39.7 ps (``req1_data[128]``)
     - +24.5 ps (``req1_data[132]``)
   * - Input hold
     - above +12.8 ps (not among the ten worst)
     - not among the ten worst
     - +13.8 ps (``apb_paddr[7]``)

Run 20 meets setup and hold at every corner. In run 19, hold at TT missed
by 0.5 ps from ``u_feeder.tile_data[80]`` into tile 0's ``in_data[80]``,
inside the block, and no port path was involved. In run 16 the
credit input of port 7 missed hold at FF by 25.9 ps, when its register
clocked 117.4 ps after the mean.

Credits
-------

Each controller must reserve 16 request slots of two beats for its port and
pulse ``reqN_credit`` once for each request that leaves its slot. A credit
returned when a request merely enters a shared queue can overflow that queue
during a drain stall. A controller must never return more credits than
requests it has received. The port runs at its full rate of one request
every two cycles only if each credit returns within 28 cycles of its
request's first beat, because the block's own part of the 32-cycle loop is
four cycles. Slower credits only slow the port.

The testbench returns every credit at exactly 28 cycles in its workload run,
which then gives ``batch_cycles`` 475 against a limit of 480 and
``records_per_kcycle`` 4,000 (RTL bench, in run 17's sign-off).

Two requests to the same line from different batches commute, so the
controller may apply them in either order. The full rules are under Request
ports in *Urtite-SAE interface*.

Resets
------

Both resets are active low and may be asserted and released at any time and
in either order. They are synchronized inside the block, so both clocks must
run while either reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``pclk`` cycles
     - The feeder, the tiles, the request ports, the counters, the registers
       and both halves of the APB crossing
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The APB interface and the core half of the crossing

At power-up both resets are held low, with both clocks running, for at
least these times, and may be released in either order. The request
interfaces of the eight controllers must be reset with ``rst_n``, so that the
credit counts on both sides restart at 16 together. ``host_ready`` falls by
the third ``clk`` edge after ``rst_n`` falls and rises at the seventh edge
after it rises. ``presetn`` alone never disturbs the traffic.

Power
-----

Standard-cell power of both levels, from ``make check-power`` on run 15's
tile and run 21's top with extracted parasitics, at the typical corner, with
the testbench's activity (run 20's top read 155.9, 74.1 and 22.9 mW).

.. list-table::
   :header-rows: 1

   * - Load
     - Condition
     - Eight tiles
     - Top
     - Total
     - Share of full load
     - Limit
   * - Full
     - Workload run, four records per cycle
     - 120.7 mW
     - 34.2 mW
     - 154.9 mW
     - 100%
     - Reference
   * - Quarter
     - One record per cycle, uniform addresses
     - 53.1 mW
     - 20.5 mW
     - 73.6 mW
     - 47.5%
     - 40%, missed
   * - Idle
     - Clock running, all batches flushed
     - 17.7 mW
     - 5.2 mW
     - 22.9 mW
     - 14.8%
     - 15%, met

These figures leave out the 24 SRAMs. Most of the idle power is the part of
the clock trees above the clock gates (71.6% in the breakdown of run 7's
tile and run 12's top, *Runs*, power by unit and class; not repeated on later
runs).

For the chip's supply the whole block counts. The sign-off power check of
run 21 gives 230.8 mW over the whole workload run at TT: 29.3 mW in the
top's own cells, 100.3 mW in the eight tiles (each at its own sign-off
figure of 12.54 mW, run 15, on the bench before cbd8205; 12.70 mW on that
bench), and 101.2 mW in the SRAMs. The SRAM figure is 29.2 mW from the
typical-only SRAM model plus the 3 mW per SRAM that the specification
assumes, so the total is an estimate. It covers the whole run,
where ``make check-power`` takes a window from the cycle in which every tile
has closed its first batch, so the two do not agree line by line.

Supply and IR drop
------------------

The block takes the specification's 3% of static IR drop per rail, counted
from its M9 pins, and shares it as 1% in the tiles and 2% at the top.
Sign-off takes the percentages of the typical supply of 0.70 V, so the shares
are 7.0 mV and 14.0 mV. It holds every M9 strap at the ideal supply over its
whole length. Any drop in the chip's grid before the straps, and along them
between the chip's connections, comes on top of the block's 3% and belongs
to the chip's budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Drop
     - Where
     - Limit
   * - Tile (run 15)
     - ``VSS``
     - 0.21%, 1.44 mV
     - ``delaybuf_7_clk``
     - 1%, met
   * - Tile (run 15)
     - ``VDD``
     - 0.21%, 1.50 mV
     - ``delaybuf_26_clk``
     - 1%, met
   * - Top (run 19)
     - ``VSS``
     - 1.48%, 10.3 mV
     - Tile 3 (``g_sub[3].u_tile``)
     - 2%, met
   * - Top (run 19)
     - ``VDD``
     - 1.48%, 10.4 mV
     - Tile 5 (``g_sub[5].u_tile``)
     - 2%, met

The top's analysis takes each tile as one node, so both worst points of run
19 are the supply of a whole tile. A cell in tiles 3 or 5 then sees the top's
drop and the tile's own, about 1.7% on each net, inside the block's 3%. The
tiles' macro grid carries M6 straps through each tile's middle since run 18.
Run 17, without them, dropped 1.85% on ``VSS`` and 2.17% on ``VDD``. Run 16, with
M5 straps every 10.8 um and M8 and M9 every 21.6 um, dropped 4.16% on
``VSS`` and 3.49% on ``VDD`` at the root of the top's register clock tree.
The SRAMs enter the analysis at the assumed 3 mW each, so every IR figure of
the top is an estimate.

Views
-----

``make views`` writes the hand-off views of both levels from their final
databases, one folder per level (``build/views/sae/`` and
``build/views/sae_tile/``):

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sae.gds``
     - Layout of ``sae`` with its tiles
   * - ``sae.lef``
     - Outline, pins and the obstruction of the whole outline
   * - ``sae_ss.lib``, ``sae_tt.lib``, ``sae_ff.lib``
     - Timing model of the routed block with flat port timing and the latest
       clock to output, for late (max) analysis
   * - ``sae_ss_early.lib``, ``sae_tt_early.lib``, ``sae_ff_early.lib``
     - The same with the earliest clock to output, for early (min) analysis
   * - ``sae.v``
     - Netlist without supply pins, taps, fillers or decaps
   * - ``sae_pg.v``
     - Netlist with supply pins and every instance, matching the GDS
   * - ``sae_ss.spef``, ``sae_tt.spef``, ``sae_ff.spef``
     - Extracted parasitics
   * - ``sae_func.sdc``, ``sae_shift.sdc``
     - Constraints of each mode as sign-off reads them, resolved on the
       built tree

The tile's folder holds the same set for ``sae_tile``. It is needed only
for a flat analysis, which reads both netlists and each tile's SPEF under
its instance.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Corner
     - Views
   * - Setup
     - SS (0.63 V, 100 C)
     - ``sae_ss.lib`` as the max library and ``sae_ss_early.lib`` as the min
       library, or the netlists with SS SPEF and the ``func`` SDC, 5% OCV
   * - Hold
     - SS and FF
     - The same pairs at SS and FF, or the netlists with SS and FF SPEF,
       both modes
   * - Power, IR drop, clock slew
     - TT (0.70 V)
     - TT Liberty and SPEF
   * - Placement and routing
     -
     - LEF
   * - DRC and LVS
     -
     - GDS and the netlist with supply pins

Sign-off also times setup at TT and FF and hold at TT. ASAP7 has one set of
extraction rules, so the three SPEF files carry the same parasitics. The kit's
SRAM has a LEF and a Liberty but no layout, so the GDS holds no geometry for
the 24 SRAMs, and the chip's DRC and LVS see their abstract only.

The Liberty files are the model that ``write_timing_model`` writes,
with every port arc moved to flat timing of the delivered netlists and SPEF
at the SDC's conditions: 5% OCV, the SDC's driving cells on the inputs, and
each output at its SDC load (10 fF on the request ports, 5 fF on the
others). ``clk`` and ``pclk`` are driven with the slew of the SDC's clock
buffer but without its delay, so the chip's own clock buffer is counted
once, at the pin. At SS that slew is 58.1 ps (rise) on the top's ``clk``
and 51.4 ps on ``pclk``, and 63.6 ps on the tile's ``clk``. Setup, hold and
the clock-tree paths are the same in both files of a corner, and the clock
to output and the output transition differ. In OpenSTA they are read as a
pair::

   read_liberty -corner ss -max sae_ss.lib
   read_liberty -corner ss -min sae_ss_early.lib

The derates are already in the numbers, so the chip's OCV derate must not
be applied to the ``sae`` cell again, for cell delays or for cell checks
(``set_timing_derate -cell_delay`` and ``-cell_check``, early and late, 1.0
on the instance). A table is exact at the SDC's load, as OpenSTA reads it
with the pin's own capacitance added, and follows the model's slope in load
elsewhere. No table is indexed by the slew at ``clk``, so a chip that
drives ``clk`` much slower than the slews above should time the block flat.
``scan_out[8]`` and ``scan_out[9]`` reach their pins with 666.6 ps and
486.6 ps of transition at SS under 5 fF, so their loads should be kept
small. Reading only the late file for both analyses gives a clock to
output 107 ps too late for hold on average at SS (up to 133.9 ps), and 66 ps
at FF. The tile's files are made the same way
from flat timing of one tile. The flow's own tile views, which the top's
sign-off reads, are the model as written.

The views were last built from run 22 (30 files). ``make check-views``
compares every port value of both files of both levels with flat timing at
SS and FF and finds none kinder (*Runs*, the top's Liberty views against
flat timing). A chip wrapper timed through the views, with ``clk`` driven by
the SDC's buffer, reads output hold 6.8 ps kinder on average at SS and input
setup 8.2 ps kinder than the same wrapper timed flat, because the chip's
buffer drives the pin's 15.7 fF as one lumped load. Output hold should
therefore keep about 10 ps of margin at the chip when it is timed through
the views.

Estimates from the SRAM model
-----------------------------

The SRAM's only timing model is typical (0.7 V, 25 C), and every corner reads
it, derated by 10%. The tile's slow view also stands in for its typical one
at the top, derated in the same way. Everything that rests on these models is
an estimate:

* Every setup and hold figure on a path into or out of an SRAM. Run 17's
  worst setup at SS (+3.1 ps) ends at an SRAM write-data pin
  (``g_sub[1].u_sram_2``, ``wd_in[42]``), and its five worst hold paths at
  FF end at SRAM write data (-23.1 ps at ``g_sub[6].u_sram_0``).
* The margins of the merge loop through the top's SRAMs, and the SRAMs'
  minimum period.
* The load of the SRAM clock pins in the insertion delay and clock slew.
* Timing at TT of every path through a tile.
* The SRAMs' power (28.8 mW from the model and 72 mW assumed, run 17) and
  every IR figure of the top.

No port arc of the block passes through an SRAM or a tile, so the port
timing in the Liberty views does not rest on these models, but the internal
timing behind it does.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``scan_en``
     - Shift enable of every chain and test enable of every clock gate
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - Chains 0 to 8 on ``clk``, chain 9 on ``pclk``

All flops are scan flops, and no chain mixes the two clocks. Chains 0 to 7
pass through tiles 0 to 7. In mode ``func`` ``scan_en`` must be held low. In
mode ``shift`` both clocks run at 200 MHz with ``scan_en`` high. In runs 16
to 21, chains 0 to 7 hold 16,711 flops each (a tile's 16,703 and eight of the
top's), chain 8 holds 6,078 and chain 9 holds 89, so a load of the longest
chain takes 83.6 us. Chains 0 to 7 and 9 deliver their data inverted at
``scan_out``, and chain 8 does not. ``make check-scanshift`` shifted a pattern
through all ten chains of run 21 with run 15's tile and found no bit wrong. The delivery contains no test
patterns.

Status
------

Both levels are signed off: the tile in run 15 and the top, with its views,
in run 21. Run 22, a build from a clean checkout, repeats both (the same
final netlists) and passes the release runs of both levels; release 1.0
gives its figures. The items that still reach the chip are the project's
own checks:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - Flat insertion delay and skew, SS
     - 810.6 ps and 225.4 ps (runs 21 and 22; lowest insertion 785.2 ps, run 17)
     - 590 ps and 100 ps
   * - Quarter-load power
     - 47.5% of full load (runs 21 and 22)
     - 40%

Flat timing passes on runs 21 and 22 in both modes, and since 535f643 the
top's Liberty views carry it. Each open item stands in the sign-off list of
open items with its figure.
