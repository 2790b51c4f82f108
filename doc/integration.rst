Urtite-SAE integration notes
============================

Urtite-SAE (``sae``) is a hard block of the CXL memory-expansion buffer. It
takes scatter-add updates from the CXL transaction layer on its west edge and
sends read-add-write requests to the eight DDR5 subchannel controllers on its
east edge, one request port each. Inside are eight hardened tiles
(``sae_tile``) and 24 SRAMs (``fakeram7_64x256``).

Ports, registers and the behavior at them are specified in *Urtite-SAE
interface*. These notes cover what the chip has to provide around the block.
The block is not signed off. Its figures come from the tile of run 7 and the
top of run 12, which was built on run 7's tile, as recorded in *Runs*.

Outline and placement
---------------------

The outline of run 12 is 492.5 x 738.7 um, 1.5 times as tall as it is wide.
The tiles (109.3 x 168.5 um each, run 7) stand in four rows of two, with three SRAM
columns between the tiles of a row. Row 0 is at the north.

The block is placed in orientation R0, with its west edge facing the
transaction layer and its east edge facing the controllers. The pin plan
below holds only in R0.

The LEF view blocks the whole outline on every layer that the block uses. The
block's supply straps cover the outline on M8 and M9, so that is every metal
layer from M1 to M9. The chip routes nothing across the block and reaches
the signal pins from the west and east edges only.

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

``VDD`` and ``VSS`` have their pins on M9 only, as straps over the full
height, 1.6 um wide and repeated every 21.6 um for each net. The chip grid
connects to these straps.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - Tile
     - M1 to M5
     - Grid at M5 and below
   * - Top
     - M1 to M7 by specification, and M8 in run 12 (below)
     - M8 and M9 straps, reaching the tiles on M5 and the SRAMs on M4

Current limitation: run 12 routes 125,400 um of signal wire (5% of the total,
on 2,353 nets) on M8, which the specification keeps for power. Its GDS breaks
M8 spacing at 93 places on those wires (``M8.S.4`` 4, ``M8.S.5`` 89) in the
740 of 3,700 windows that the DRC deck ran on. Without M8, global routing of
run 12's tree kept 20 overflows after 15 rounds, so the next route of the top
must close on M1 to M7. The boundary does not change, because M8 is blocked
in the LEF either way, but the current GDS is not DRC clean on M8.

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

Latency. The block's insertion delay counts from its own ``clk`` pin, and
its port budgets from the mean arrival at its port registers. The chip must
therefore deliver ``clk`` to the block's pin and to the clock pins of the
controllers and of the transaction layer at the same time. The specification
allows at most 590 ps from the ``clk`` pin to every flop and SRAM clock pin,
with 100 ps of skew. The plan lands every sink between 490 and 590 ps, with
the port registers at both edges at the mean arrival, about 530 ps. The
controllers run their trees at 590 ps, about 60 ps after our port registers.
That offset comes out of the request port budgets, as setup on
``reqN_credit`` and as hold on the request outputs.

Run 12 does not meet this yet. ``make check-clock`` on run 7's tile in run
12's top (extracted, SS) reads 822.2 ps of insertion delay and 336.1 ps of
skew: tile flops at 621 to 772 ps and top flops at 486 to 822 ps. Sign-off
of run 12 finds the request-port registers up to 144.1 ps from their mean
arrival at SS (30 of 2,694 over the 50 ps limit). The mean arrival at the
port registers is not recorded in a run record, so the offset against the
controllers' 590 ps is not known for run 12.

``pclk`` has no latency contract. The APB budgets count from the mean arrival
at the APB registers, and the ``pclk`` latency of run 12 is not recorded.

Sign-off holds the slew at every clock pin to 60 ps at TT. Run 12 reaches
186.3 ps on 21 of its 6,231 clock pins.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers on
each port. The outside delay is what the chip may take of the cycle, and the
inside share is what is left for the block at setup after the 30 ps
uncertainty.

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
     - 300 ps
     -
     - ``BUFx2``
   * - ``rst_n``, ``presetn``
     - Asynchronous, 1 ns to the synchronizers
     -
     - ``BUFx2``

The minimum delay is 0 on every port, so the outside must hold its data for
at least the hold time after the block's port registers clock. In mode
``shift`` the host, request and APB ports keep their ``func`` delays.

No port path is among the five setup misses of run 12, which end at a
clock-gate enable and at the APB registers. Its hold misses (146 endpoints at
FF) are not broken down by port, and its 8 core ``scan_out`` ports have no
output buffer, so the port budgets are not shown to be met.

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
``records_per_kcycle`` 4,000 (RTL bench, in run 12's sign-off).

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

Standard-cell power of both levels, from ``make check-power`` on run 7's
tile and run 12's top with extracted parasitics, at the typical corner, with
the testbench's activity:

.. list-table::
   :header-rows: 1

   * - Load
     - Condition
     - Power
     - Share of full load
     - Limit
   * - Full
     - Workload run, four records per cycle
     - 146.9 mW
     - 100%
     - Reference
   * - Quarter
     - One record per cycle, uniform addresses
     - 69.3 mW
     - 47.2%
     - 40%, missed
   * - Idle
     - Clock running, all batches flushed
     - 21.9 mW
     - 14.9%
     - 15%, met

These figures leave out the 24 SRAMs. The specification takes each SRAM as
3 mW at 1 GHz, 72 mW in all, which is an assumption and not a model. The
sign-off power check of run 12 gives 225.6 mW for the whole block on the
workload with the tiles and SRAMs included, each tile at its own run 7
figure (12.3 mW) and each SRAM with the assumed 3 mW added, so it is an
estimate too. About 70% of the idle power is the part of the tiles' clock
trees above their clock gates (an earlier probe of run 4's tile).

Supply and IR drop
------------------

The block's static IR drop limit of 3% per rail is shared inside the block,
1% for the tiles and 2% for the top, counted from its M9 pins. At 0.63 V that
is 6.3 mV and 12.6 mV. Any drop in the chip's grid before the pins comes on
top of the block's 3% and belongs to the chip's budget.

The tile passes its 1% in run 7. Run 12's top does not pass: it drops 16.24%
on ``VSS`` (at a clock gate in the channel between tiles 0 and 2, cause not
found) and 2.36% on ``VDD``.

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
     - Outline, pins and blockages
   * - ``sae_ss.lib``, ``sae_tt.lib``, ``sae_ff.lib``
     - Timing model of the routed block with its clock tree, one corner
       each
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
     - Views
   * - Setup
     - SS Liberty or netlist with SS SPEF, ``func`` SDC, 5% OCV
   * - Hold
     - SS and FF, both modes
   * - Power and IR drop
     - TT Liberty and SPEF
   * - Placement and routing
     - LEF
   * - DRC and LVS
     - GDS and the netlist with supply pins

ASAP7 has one set of extraction rules, so the three SPEF files carry the same
parasitics. The kit's SRAM has a LEF and a Liberty but no layout, so the GDS
holds no geometry for the 24 SRAMs, and the chip's DRC and LVS see their
abstract only.

Estimates from the SRAM model
-----------------------------

The SRAM's only timing model is typical (0.7 V, 25 C), and every corner reads
it, derated by 10%. Everything that rests on it is an estimate:

* Every setup and hold figure on a path into or out of an SRAM, such as run
  12's hold misses on tile ``fill_data`` into the SRAM write data (-17.0 ps
  at SS through the tile's views, -185.1 ps flat).
* The margins of the merge loop through the top's SRAMs.
* The load of the SRAM clock pins in the insertion delay and clock slew.
* The SRAMs' power and their share of the IR drop, which use the assumed
  3 mW each.

No port arc of the block passes through an SRAM, so the port timing in the
Liberty views does not rest on this model, but the internal timing behind it
does.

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
mode ``shift`` both clocks run at 200 MHz with ``scan_en`` high. The
delivery contains no test patterns, and chain lengths are not recorded in a
run record.

Status
------

Neither level is signed off, so neither are the views. The items that reach
the chip are the M8 signal wires and their DRC markers, the clock insertion
delay and port-register skew, the top's IR drop on ``VSS``, the quarter-load
power, the unbuffered ``scan_out`` ports and the gate-level simulation of
the top, which stops in its first cycle from a random start. Each stands in
``signoff/pending`` with its figure.
