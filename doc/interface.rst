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

Each reset is synchronized into both clock domains by two flip-flops and then
acts as a synchronous reset, so both clocks must run while a reset is
asserted. While both resets are high and no APB transfer is open, either
clock may stop. The core reset is registered once more next to each tile and
again inside it.

* ``rst_n`` must stay low for at least 64 ``clk`` cycles and at least 4
  ``pclk`` cycles. It clears the feeder, all tiles, the request ports, the
  counters, the registers and both halves of the APB crossing.
* ``presetn`` must stay low for at least 4 ``pclk`` cycles. It clears the APB
  interface and the core half of the crossing. The core registers, the
  counters, a flush in progress and the traffic carry on undisturbed.
* Either reset restarts both toggles of the APB crossing at 0 together.
* The resets may be asserted and released in either order and at any time.

What the ports show around a core reset, counting rising ``clk`` edges:

.. list-table::
   :header-rows: 1

   * - Event
     - Port behavior
   * - ``rst_n`` falls
     - ``host_ready`` is low from the third edge and every ``reqN_valid``
       and ``reqN_last`` from the fourth. Beats accepted before then are
       lost, and request beats sent before then reach controllers that are
       in reset themselves. A request can end after its first beat
   * - ``rst_n`` low
     - ``host_ready`` and every ``reqN_valid`` stay low, and ``reqN_last`` is
       low. ``reqN_credit`` is ignored from the fourth edge. A pulse before
       then still reaches the tile's count, which the reset then clears
   * - ``rst_n`` rises
     - ``host_ready`` rises at the seventh edge if every tile has room, which
       it has after a reset. A beat offered then is accepted in that cycle

APB transfers around a reset:

* A transfer whose setup phase ends (at the ``pclk`` edge) while ``rst_n`` is
  low ends with ``apb_pslverr`` and is not performed. One whose setup phase
  ends after ``rst_n`` has risen is performed normally.
* A transfer that is open when ``rst_n`` falls ends with ``apb_pslverr``,
  unless its ``apb_pready`` rises by the second rising ``pclk`` edge after
  the fall. Such an access was performed before the reset reached the core,
  and the reset then clears its effect.
* A transfer that is open when ``presetn`` falls is dropped, since the APB
  master is reset with it. It may have been performed once in the core
  already. It is never performed after the reset.
* The first access after either reset ends is performed normally. One that
  starts in the first cycles after ``presetn`` rises waits until the APB side
  has left its reset, so it takes up to two more wait states.
* An access whose setup phase ends at the first or second rising ``pclk``
  edge after ``rst_n`` falls or rises can take up to three more wait states.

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
Lanes whose keep bit is low are ignored. Records enter the engine in lane
order within a beat and beat order across beats. ``host_ready`` may fall at
any time and does not depend on ``host_valid`` in the same cycle. While
``host_ready`` is low the host may change or withdraw the beat that it offers.

The engine takes four records per cycle as long as the eight tiles stay
evenly loaded and each batch's requests fit the request ports' rate (see
Throughput).

Request ports
-------------

Port N (0 to 7) serves subchannel N and carries the requests of tile N only.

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
low and the second with it high. The first beat of the next request may
follow in the very next cycle, so ``reqN_valid`` can stay high across
requests while ``reqN_last`` alternates. Beats of two requests never
interleave. While ``reqN_valid`` is low, ``reqN_last``, ``reqN_addr``,
``reqN_mask`` and ``reqN_data`` hold the values of the last beat sent, so the
wires to the controller stay still between requests. ``reqN_last`` is low
after reset. The other three can still change at the fourth and fifth rising
``clk`` edges after ``rst_n`` falls, and then keep their values through the
reset. Before the first request after power-up they are undefined. The
controller reads the line, adds each masked word of the request to it modulo
2^32, and writes it back.

Within one batch of a tile the requests come in ascending line address, and
each line appears at most once. A mask bit is set for every word that
received at least one record in the batch, even when the sum is zero. A line
is never requested unless the host sent a record for it. Batches of one tile
are sent in the order in which they were closed.

Credits. After reset the port holds 16 credits. Sending a request's first
beat uses one. The controller reserves 16 request slots of two beats for the
port and pulses ``reqN_credit`` once for each request that leaves its slot.
More than 16 requests are never outstanding, so the slots cannot overflow,
whatever the controller's drain stalls. Credit pulses may come in
consecutive cycles. The controller must never return more credits than it
has received requests. The count is not saturated, so an extra pulse lets a
17th request out.

The credit loop inside the block takes four cycles: a pulse in cycle t is
registered at the east edge, reaches the tile's counter, and lets the tile
close a request whose first beat leaves the port in cycle t+4 at the
earliest. At one request every two cycles, 16 credits cover a loop of 32
cycles, so the port stays busy as long as each credit returns within 28
cycles of its request's first beat. Slower credits only slow the port.

The controllers' request interfaces must be reset with ``rst_n``. A request
cut by the reset after its first beat must be dropped, and no credit may be
returned for a request sent before the reset.

APB
---

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``apb_psel``
     - in
     - Select
   * - ``apb_penable``
     - in
     - Enable, not read (see below)
   * - ``apb_pwrite``
     - in
     - Write when high, read when low
   * - ``apb_paddr[11:0]``
     - in
     - Byte address
   * - ``apb_pwdata[31:0]``
     - in
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - Read data, valid in the cycle in which ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - Transfer complete, driven by a flip-flop
   * - ``apb_pslverr``
     - out
     - Transfer failed, valid with ``apb_pready``

The interface follows AMBA 3 APB with ``pclk`` and ``presetn``. An access
is launched in the setup phase, when ``apb_psel`` is high and the interface
is not already busy, and ``apb_penable`` is not read. The address, direction
and write data are captured at the end of the setup phase. Every access
crosses into the core clock domain and back. With the ``func`` clocks an
access completes with three wait states, so ``apb_pready`` is high in the
fourth cycle of the access phase. An access refused because the core is in
reset completes with two. Byte strobes are not used, and addresses are byte
addresses of 32-bit registers, decoded on all 12 bits. After a write, or an
access that ends with ``apb_pslverr``, ``apb_prdata`` carries no defined
value.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``SELECT``
     - RW
     - 4
     - Bits 4:0, the interleave select s. A write of a 32-bit value outside
       4 to 29, or a write while the engine is not idle (see Where requests
       meet), ends
       with ``apb_pslverr`` and changes nothing. Bits 31:5 read 0
   * - 0x004
     - ``FLUSH``
     - RW
     - 0
     - Write 1 to bit 0 to start a flush. The other bits are ignored. Reads
       give bit 0 high while a flush is in progress. A write of 1 while a
       flush is in progress ends with ``apb_pslverr``. A write of 0 does
       nothing. Bits 31:1 read 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000FF01
     - Bit 0 ``idle``: no record anywhere in the engine, no request
       waiting and no flush in progress. Bit 1: flush in progress, as
       ``FLUSH`` bit 0. Bits 15:8: the idle flag of each tile, bit 8+N for
       tile N (no record held in the tile and no request waiting in it).
       Other bits read 0
   * - 0x010
     - ``RECORDS``
     - RO
     - 0
     - Host records accepted (keep bits of accepted beats). A read of this
       register returns the live count and copies the other three counters
       into a snapshot
   * - 0x014
     - ``REQUESTS``
     - RO
     - 0
     - Requests sent on all ports, from the last snapshot
   * - 0x018
     - ``BATCHES``
     - RO
     - 0
     - Batches completed on all tiles (last request sent), from the last
       snapshot
   * - 0x01C
     - ``STALLS``
     - RO
     - 0
     - Cycles summed over the ports in which a request was ready and no
       credit was held, also while the port still sends the previous
       request's second beat, from the last snapshot

The reset values are those after ``rst_n``. An APB reset alone leaves every
register as it is. The counters are 32 bits, count from the core reset and
wrap. The snapshot is cleared by the core reset, so a read of ``REQUESTS``,
``BATCHES`` or ``STALLS`` before the first read of ``RECORDS`` returns 0. A
write to a read-only register, and any access to an address that no register
decodes, ends with ``apb_pslverr`` and changes nothing.

Flush. A flush closes every partial block and partial batch in the tiles so
that all records accepted so far are sent. Writing ``FLUSH`` puts a flush
marker into the host stream in the core clock domain. The marker covers every
beat accepted up to and including the cycle in which it enters the feeder,
and none after it, so a host beat accepted later goes to the next batch. The
flush is complete, and ``FLUSH`` reads 0 again, when every tile has sent the
requests of all records that the marker covers. A tile that holds no such
record completes at once, and no request is ever made for a key that the host
did not send. For example, a marker that arrives right behind a batch that
closed on its 256th record closes nothing more, and that tile completes when
the batch has been sent.

Where requests meet
-------------------

The rules below give the outcome wherever two requests can reach one
register, buffer or port at about the same time. Where the order between
clock domains is free, either outcome shown is correct.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - Host beats and a ``SELECT`` write
     - The write is performed in one core cycle. It ends with
       ``apb_pslverr`` and changes nothing if, in that cycle, any accepted
       record has not yet had its request sent or a flush is in progress.
       Otherwise the new value steers every beat accepted in that cycle and
       after. Seen from the pins, a record accepted before the write's setup
       phase and not yet sent makes the write fail. For a beat accepted
       during the transfer the order is free: either the write fails, or it
       succeeds and the beat goes by the new value. A beat with
       ``host_keep`` zero never makes the write fail
   * - Host beats and a ``FLUSH`` write
     - Beats accepted before the write's setup phase are covered by the
       flush, and beats accepted after the cycle in which ``apb_pready`` is
       high are not. For a beat accepted during the transfer the order is
       free. Beats keep being accepted while a flush is in progress, and the
       flush does not wait for them
   * - ``FLUSH`` written during a flush
     - A write of 1 ends with ``apb_pslverr`` and the running flush goes on.
       A write of 0 ends normally and does nothing. At most one marker is
       in flight
   * - ``SELECT`` written during a flush
     - Ends with ``apb_pslverr``, as the engine is not idle
   * - Counter reads and traffic
     - Events reach the counters up to three core cycles after they are seen
       at the ports, and a read returns the counts of the core cycle in which
       it is performed. Counters read while ``STATUS.idle`` is 1 and no beat
       is offered are exact
   * - Two requests for one line
     - Within a batch a line appears once. Two batches of one tile can each
       request a line, and the requests leave the port in batch order. After
       a ``SELECT`` change a line can move to another tile, and so to another
       port. The controllers may apply such requests in either order, since
       the sums commute
   * - Two tiles and one request port
     - Cannot happen. Each port carries one tile's requests, and a tile
       sends one request at a time
   * - A credit and a first beat in one cycle
     - Both count: the port's credit count goes down by one for the beat
       and up by one for the pulse. The rule is exact: by any cycle u, the
       first beats sent never exceed 16 plus the pulses received up to cycle
       u-4
   * - A credit pulse with no request outstanding
     - Breaks the contract above. The port's count is not saturated
   * - ``rst_n`` against traffic
     - Everything in the engine is dropped: accepted records, requests in
       flight (possibly after their first beat), credits and the flush in
       progress. ``SELECT`` returns to 4 and the counters to 0. The
       controllers are reset with it, so both sides restart at 16 credits
   * - ``presetn`` against traffic
     - The host stream, the request ports, a flush in progress and the
       core registers are not affected. Only an open APB transfer is dropped
   * - A reset against an APB transfer
     - As listed under Clocks and resets. An access is performed at most
       once and never after the reset that cut it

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
200 MHz with ``scan_en`` high. Chains 0 to 7 pass through tiles 0 to 7 and
then the top's own flops, chain 8 holds only top flops on ``clk``, and chain
9 the flops on ``pclk``. The chains are stitched by the flow after synthesis.
In the RTL ``scan_in`` has no load and ``scan_out`` is tied low, so a
testbench of the RTL must not expect a chain.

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
cannot overlap that with the next batch's fill, so the engine accepts at least
2.3 records per cycle and holds ``host_ready`` low for the rest. At one record
per cycle with uniform addresses, ``host_ready`` stays high.

Tile ports
----------

The tile ``sae_tile`` is hardened once and placed eight times. All its ports
are synchronous to ``clk``. Its outputs come from flip-flops, and the top
drives its inputs from flip-flops, except ``mrd_data``, which comes from the
SRAMs through the top's multiplexer. Every path across its boundary therefore
starts or ends at a flip-flop or SRAM within the tile or the top strip beside
it.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock; synchronous reset, active low, from the top's reset
       register next to the tile. The tile registers it once more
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
     - High while the tile can take more beats. When it falls, the tile
       still takes the five beats that the top's ready loop may hold, with
       four records each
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
     - Request port, as ``reqN_*`` above, one cycle earlier. Between
       requests ``req_last`` is low, and the top's east register holds the
       last beat on the ports
   * - ``req_credit``
     - in
     - Credit pulse, one cycle after ``reqN_credit``
   * - ``evt_request``, ``evt_batch``, ``evt_stall``
     - out
     - Pulses for the counters: a request's first beat sent, a batch's last
       request beat sent (one cycle after it), a cycle with a request ready
       and no credit

Buffer timing. The top connects each tile's three buffers (``fakeram7_64x256``
behind ``sae_sram_64x256``) without registers. A buffer is written at the end
of the cycle in which ``fill_en`` or ``mwr_en`` is high. For a read presented
on ``mrd_en`` and ``mrd_addr`` in cycle t, ``mrd_data`` carries the word in
cycle t+1, and the tile registers it at the end of that cycle. The roles
change only when no access of the old roles is in flight.
