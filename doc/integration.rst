Urtite-SAE integration notes
============================

Urtite-SAE (``sae``) is a hard block of the CXL memory-expansion buffer. It
takes scatter-add updates from the CXL transaction layer on its west edge and
sends read-add-write requests to the eight DDR5 subchannel controllers on its
east edge, one request port each. Inside are eight hardened tiles
(``sae_tile``) and 24 SRAMs. The outline is 1.5 times as tall as it is wide,
and its size is set from the first synthesis. The current estimate is under
Sizes in *Urtite-SAE plan*.

Ports, registers and the behavior at them are specified in *Urtite-SAE
interface*. These notes cover what the chip has to provide around the block.

Views
-----

The Makefile builds the views of the top level from the checkout:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout of ``sae`` with its tiles and SRAMs
   * - LEF
     - Outline, pins and routing obstructions of ``sae``
   * - Liberty
     - Timing model of ``sae``, one file per corner (SS and FF)
   * - Netlist
     - Verilog netlist of ``sae`` and ``sae_tile``
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints for mode ``func`` and mode ``shift``

The SRAM of the PDK (``fakeram7_64x256``) is an abstract with no layout, so the
GDS contains no geometry for it. Its only timing model is typical, which makes
all timing figures that involve the SRAMs estimates.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``clk``, ``rst_n``, ``host_*``, ``pclk``, ``presetn``, ``apb_*``,
       ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
   * - East
     - ``req0_*`` to ``req7_*`` with their ``reqN_credit``, in subchannel
       order with port 0 at the north

The tiles stand in four rows of two, and each row drives two neighboring
request ports. The controllers are best placed in the same north-to-south
order to keep the east-side routes short. The block routes its signals on M1
to M7 and its supply on M8 and M9, so the chip must not route signals across
it.

Clocks
------

``clk`` runs at 1.0 GHz in mode ``func`` and ``pclk`` at 100 MHz, with no
phase relation between them. In mode ``shift`` both run at 200 MHz.

The insertion delay from the ``clk`` pin to every flop and SRAM clock pin is
held between 490 and 590 ps, and the port registers at both edges clock at
the mean arrival, about 530 ps. The port budgets (under Clocks and modes in
*Urtite-SAE plan*) are counted from that arrival, so they hold when the flops
across each edge clock at about the same time. The controllers run their
trees at 590 ps, about 60 ps after our port registers. That offset comes out
of the request port budgets, as setup on ``reqN_credit`` and as hold on the
request outputs. The chip must deliver ``clk`` to our clock pin and to the
clock pins of the controllers and of the transaction layer at the same time.
``pclk`` has no latency contract.

Resets
------

Both resets are active low and may be asserted and released at any time. They
are synchronized inside the block, so both clocks must run while either reset
is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``pclk`` cycles
     - The feeder, the tiles, the request ports, the counters, the registers
       and the core half of the APB crossing
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The APB interface and the core half of the crossing

The request interfaces of the eight controllers must be reset with ``rst_n``,
so that the credit counts on both sides restart at 16 together.

Credits
-------

Each controller must reserve 16 request slots of two beats for its port and
pulse ``reqN_credit`` once for each request that leaves its slot. A credit
returned when a request merely enters a shared queue can overflow that queue
during a drain stall. The port runs at its full rate of one request every two
cycles only if each credit returns within 32 cycles of its request's first
beat. Slower credits only slow the port. Two requests to the same line from
different batches commute, so the controller may apply them in either order.
The full rules are under Request ports in *Urtite-SAE interface*.

Supply and IR drop
------------------

The chip grid must connect to the block's straps on M8 and M9. The tiles keep
their grids at M5 and below, and the top reaches them and the SRAMs from
its straps.

The block's static IR drop limit of 3% per rail is shared inside the block, 1%
for the tiles and 2% for the top, counted from the block's M8 and M9 straps.
Each SRAM is taken as 3 mW at 1 GHz in this analysis. Any drop in the chip's
grid before the straps comes on top of the block's 3% and belongs to the
chip's budget.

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

All flops are scan flops, and no chain mixes the two clocks. In mode ``func``
``scan_en`` must be held low. In mode ``shift`` both clocks run at 200 MHz
with ``scan_en`` high. The delivery contains no test patterns.

Status
------

Sign-off has not passed yet at either level, and the views are not signed
off. The sizes in the plan are estimates until the first synthesis replaces
them. The power reports at idle, quarter and full load and the share of gated
flops follow from the routed design with the testbench's activity, and come
with sign-off.
