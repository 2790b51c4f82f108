Urtite-SAE interface
====================

Urtite-SAE takes scatter-add updates from the CXL transaction layer on a
256-bit stream, sorts and reduces them in eight tiles, and sends one
read-add-write request per 64-byte line to each DDR5 subchannel controller.
This document gives everything that is seen at the ports of the top level
``sae`` and of the tile ``sae_tile``, and the APB registers. A testbench can
be written from it alone.

Records
-------

A record is 64 bits. Bits 63:32 hold the key, a 32-bit word address, and bits
31:0 hold the addend, a 32-bit two's-complement value. Sums wrap modulo 2^32,
so the memory image that the engine leaves does not depend on the order in
which the controllers apply its requests.

A record goes to tile ``key[s+2:s]``, where s is the interleave select
(register ``SELECT``). With s between 4 and 29 every word of a 64-byte line
lands in one tile. The line address of a record is ``key[31:4]`` and its word
within the line is ``key[3:0]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``
     - in
     - Core clock, 1.0 GHz in mode ``func``, 200 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks
   * - ``pclk``
     - in
     - APB clock, 100 MHz in ``func``, 200 MHz in ``shift``, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous to both clocks

Both resets are synchronized inside the block by two flip-flops and then act
as synchronous resets, so both clocks must run while a reset is asserted.

* ``rst_n`` must stay low for at least 64 ``clk`` cycles and at least 4
  ``pclk`` cycles. It clears the feeder, all tiles, the request ports, the
  counters and the registers.
* ``presetn`` must stay low for at least 4 ``pclk`` cycles. It clears the APB
  interface. The core registers, the counters and the traffic carry on
  undisturbed.
* Each reset is synchronized into the other clock domain as well, and either
  reset restarts both halves of the APB crossing, so its request and
  acknowledge toggles start again at 0 together.
* While the core is in reset, and for the synchronizer latency after
  ``rst_n`` rises, ``host_ready`` and every ``reqN_valid`` are low. An APB
  access that needs the core ends with ``apb_pslverr``.
* An APB transfer that is open when either reset is asserted ends with
  ``apb_pslverr`` (if ``presetn`` is still high) or is dropped (if it is
  not). It is performed at most once, and never after the reset.
* The first APB access after either reset ends is performed normally. The
  first host beat after ``rst_n`` ends is accepted once ``host_ready`` rises.

Host stream
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``host_valid``
     - in
     - A beat is offered
   * - ``host_ready``
     - out
     - The engine takes the beat in this cycle if ``host_valid`` is high; driven by a flip-flop
   * - ``host_keep[3:0]``
     - in
     - Lane i carries a record when bit i is high
   * - ``host_data[255:0]``
     - in
     - Lane i is ``host_data[64*i+63:64*i]``

A beat is accepted in a cycle in which ``host_valid`` and ``host_ready`` are
both high. A beat with ``host_keep`` zero is accepted and carries nothing.
Records enter the engine in lane order within a beat and beat order across
beats. ``host_ready`` may fall at any time and does not depend on
``host_valid`` in the same cycle.

The engine takes four records per cycle as long as the eight tiles stay
evenly loaded and each batch's requests fit the request ports' rate (see
Throughput).

Request ports
-------------

Port N (0 to 7) serves subchannel N, fed by tile N.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``reqN_valid``
     - out
     - A request beat is presented; there is no ready signal
   * - ``reqN_last``
     - out
     - Second beat of a request
   * - ``reqN_addr[27:0]``
     - out
     - Line address, ``key[31:4]``; held on both beats
   * - ``reqN_mask[15:0]``
     - out
     - Bit w is high when word w of the line is to be added; held on both beats
   * - ``reqN_data[255:0]``
     - out
     - First beat: words 0 to 7, word w in bits 32*w+31:32*w. Second beat: words 8 to 15, word 8+w in bits 32*w+31:32*w. Words whose mask bit is low are zero
   * - ``reqN_credit``
     - in
     - One-cycle pulse that returns one credit

A request is two beats in consecutive cycles, the first with ``reqN_last``
low and the second with it high. While ``reqN_valid`` is low, ``reqN_last``,
``reqN_addr``, ``reqN_mask`` and ``reqN_data`` hold the values of the last
beat sent, so the wires to the controller stay still between requests.
``reqN_last`` is low after reset. Before the first request after reset the
other three are undefined. The controller reads the line, adds each
masked word of the request to it modulo 2^32, and writes it back.

Within one batch of a tile the requests come in ascending line address, and
each line appears at most once. A mask bit is set for every word that
received at least one record in the batch, even when the sum is zero. Batches
of one tile are sent in the order in which they were closed. Two requests to
the same line (from two batches) commute, so the controller may apply them in
either order.

Credits. After reset the port holds 16 credits. Sending a request's first
beat uses one. The controller reserves 16 request slots of two beats for the
port and pulses ``reqN_credit`` once for each request that leaves its slot.
More than 16 requests are never outstanding, so the slots cannot overflow,
whatever the controller's drain stalls. Credit pulses may come in consecutive
cycles. A request goes out only while a credit is held. At one request every
two cycles, 16 credits cover a loop of 32 cycles. The block's own part of the
loop (the tile's counter and request register, and the east output and credit
registers) takes four of them, so the port stays busy as long as each credit
returns within 28 cycles of its request's first beat. Slower credits only
slow the port.

A credit pulse during ``rst_n`` is ignored. The controllers' request
interfaces must be reset with ``rst_n``.

APB
---

The APB interface follows AMBA 3 APB with ``pclk`` and ``presetn``. Every
access takes at least the crossing into the core clock domain and back, a few
``pclk`` cycles, during which ``apb_pready`` is low. Byte strobes are not
used, and addresses are byte addresses of 32-bit registers.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Function
   * - 0x000
     - ``SELECT``
     - RW
     - Bits 4:0, the interleave select s; reset value 4. A write of a value
       outside 4 to 29, or a write while ``STATUS.idle`` is low, ends with
       ``apb_pslverr`` and changes nothing
   * - 0x004
     - ``FLUSH``
     - RW
     - Write 1 to bit 0 to start a flush. Reads give bit 0 high while a flush
       is in progress. A write of 1 while a flush is in progress ends with
       ``apb_pslverr``. A write of 0 does nothing
   * - 0x008
     - ``STATUS``
     - RO
     - Bit 0 ``idle``: no record anywhere in the engine and no request
       waiting. Bit 1: flush in progress. Bits 15:8: the idle flag of each
       tile
   * - 0x010
     - ``RECORDS``
     - RO
     - Host records accepted. A read of this register takes a snapshot of
       all four counters and returns this one from it
   * - 0x014
     - ``REQUESTS``
     - RO
     - Requests sent on all ports, from the last snapshot
   * - 0x018
     - ``BATCHES``
     - RO
     - Batches completed on all tiles, from the last snapshot
   * - 0x01C
     - ``STALLS``
     - RO
     - Cycles summed over the ports in which a request was ready and no
       credit was held, from the last snapshot

The counters are 32 bits, count from reset and wrap. A write to a read-only
register and any access to an address that no register decodes end with
``apb_pslverr`` and change nothing.

Flush. A flush closes every partial block and partial batch in the tiles so
that all records accepted so far are sent. Writing ``FLUSH`` puts a flush
marker into the host stream in the core clock domain. The marker covers every
beat accepted up to and including the cycle in which it enters the feeder,
and none after it, so a host beat accepted later goes to the next batch. The
flush is complete, and ``FLUSH`` reads 0 again, when every tile has sent the
requests of all records that the marker covers. A tile that holds no such
record completes at once, and no request is ever made for a key that the host
did not send. Beats that the host sends while a flush is in progress are
accepted as usual.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``scan_en``
     - in
     - Shift enable for every chain and test enable of every clock gate
   * - ``scan_in[9:0]``
     - in
     - Chain inputs. Chains 0 to 8 are clocked by ``clk``, chain 9 by ``pclk``
   * - ``scan_out[9:0]``
     - out
     - Chain outputs

In mode ``func`` ``scan_en`` is held low. In mode ``shift`` both clocks run at
200 MHz with ``scan_en`` high.

Throughput
----------

Each tile sorts and reduces its records in batches of 256 (64 blocks of four).
A batch is merged in up to six passes of 64 reads each, and the last pass
sends the batch's requests, one for each line, at two beats each. A tile that
receives 0.5 records per cycle fills a batch in 512 cycles and needs at most
480 cycles to process it while a batch holds at most 32 lines. The engine
then accepts 4 records per cycle.

A batch with more than 32 lines is limited by its request port: its last pass
takes two cycles per line. With uniform addresses over a large region (about
256 lines a batch) a batch takes about 900 cycles, and three buffers per tile
cannot overlap that with the next batch's fill, so the engine accepts about
2.3 records per cycle and holds ``host_ready`` low for the rest. At one record
per cycle (quarter load) the engine keeps up with uniform addresses.

Tile ports
----------

The tile ``sae_tile`` is hardened once and placed eight times. All its ports
are synchronous to ``clk``. Its outputs come from flip-flops, and the top
registers its inputs, so every path across its boundary starts or ends at a
flip-flop within the tile or the top strip beside it.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock; synchronous reset, active low, from the top's synchronizer
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - Two scan chains
   * - ``in_keep[3:0]``, ``in_data[255:0]``
     - in
     - Broadcast beat; lane i belongs to this tile when ``in_keep[i]`` is
       high. ``in_keep`` is valid in every cycle. ``in_data`` changes only in
       cycles where ``in_keep`` is non-zero
   * - ``flush``
     - in
     - Flush marker, aligned with ``in_keep``; it applies after the records
       of the same cycle
   * - ``in_room``
     - out
     - High when the tile can take at least five more beats of four records
   * - ``flush_done``
     - out
     - One-cycle pulse for each flush marker, once every record received
       before it has had its request sent
   * - ``idle``
     - out
     - No record held anywhere in the tile and no request waiting
   * - ``fill_en``, ``fill_addr[5:0]``, ``fill_data[255:0]``
     - out
     - Write of one sorted block into the fill buffer
   * - ``mrd_en``, ``mrd_addr[5:0]``
     - out
     - Merge read of the buffer named by ``role_read``
   * - ``mrd_data[255:0]``
     - in
     - Data of the read in the previous cycle
   * - ``mwr_en``, ``mwr_addr[5:0]``, ``mwr_data[255:0]``
     - out
     - Merge write into the buffer named by ``role_write``
   * - ``role_fill[1:0]``, ``role_read[1:0]``, ``role_write[1:0]``
     - out
     - Buffer index (0 to 2) for each port; always three different values
   * - ``req_valid``, ``req_last``, ``req_addr[27:0]``, ``req_mask[15:0]``, ``req_data[255:0]``
     - out
     - Request port, as ``reqN_*`` above, one cycle earlier
   * - ``req_credit``
     - in
     - Credit pulse, one cycle after ``reqN_credit``
   * - ``evt_request``, ``evt_batch``, ``evt_stall``
     - out
     - Pulses for the counters: a request's first beat sent, a batch's last
       request beat sent, a cycle with a request ready and no credit

Buffer timing. The top connects each tile's three buffers (``fakeram7_64x256``
behind ``sae_sram_64x256``) without registers. A buffer is written at the end
of the cycle in which ``fill_en`` or ``mwr_en`` is high. For a read presented
on ``mrd_en`` and ``mrd_addr`` in cycle t, ``mrd_data`` carries the word in
cycle t+1, and the tile registers it at the end of that cycle. The roles
change only when no access of the old roles is in flight.
