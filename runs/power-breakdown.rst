.. _power-breakdown:

Power by unit and class at full, quarter and idle load
------------------------------------------------------

``make check-power`` reads quarter load at 47.2% of full load (limit 40%) and
idle at 14.9% (limit 15%). To see where the power goes we ran the check's own
flow again on the same databases, run 7's tile and run 12's top (both
extracted, TT libraries, the bench's SAIF windows), with ``scripts/power.sh``,
``power.tcl`` and ``power_window.sv`` of commit cf7699d. It gave the same
figures to the last digit (146.886, 69.332 and 21.906 mW).
``scripts/power_breakdown.tcl``, added with this record, then loads the same
netlists and activity, adds up the power of every cell by unit and by class,
and fails unless each tile copy and the top add up to the check's figure
(within 1.5 uW). It was seen to fail on a check report with one tile's figure
raised by 0.1 mW.

Units come from the instance names that synthesis keeps (``u_merger.u_rank.``
and so on). Registers that drive a port keep the port's name (``fill_data``,
``req0_data``), so those names are mapped to the unit that drives the port in
the RTL. A cell with a generated name takes the unit of the net it drives,
a repeater that of its driver, and other logic that of its loads. Clock gates
and the buffers below them take the unit of the flops they clock. The only
cells left over are 16 placement buffers at the top (``place39816`` to
``place41281`` and ``wire55911``), 0.001 mW at full load. Eight tiles are
summed, and every share is of the load's standard-cell total. The 24 SRAMs
are shown apart, from the typical-only SRAM model, so their figure is an
estimate. A unit's figure includes its leakage, which the class table counts
apart.

================================  =======  =====  =======  =====  ======  =====
Unit (mW, % of the load)          full     %      quarter  %      idle    %
================================  =======  =====  =======  =====  ======  =====
top: feeder west register         2.913    2.0    3.089    4.5    0.018   0.1
top: feeder row registers         5.505    3.7    2.532    3.7    0.013   0.1
top: per-tile registers           8.301    5.7    2.494    3.6    0.119   0.5
top: feeder control               0.013    0.0    0.017    0.0    0.010   0.0
top: SRAM muxing                  4.636    3.2    1.810    2.6    0.030   0.1
top: SRAM clock gates             1.489    1.0    0.579    0.8    0.020   0.1
top: request ports                3.438    2.3    3.143    4.5    0.167   0.8
top: APB                          0.392    0.3    0.478    0.7    0.340   1.6
top: resets, scan, unattributed   0.015    0.0    0.007    0.0    0.005   0.0
top: clock tree, root to gates    3.147    2.1    3.147    4.5    3.147   14.4
tiles: intake                     6.013    4.1    1.790    2.6    0.223   1.0
tiles: block sorter               4.803    3.3    1.610    2.3    0.339   1.5
tiles: segment adder              3.049    2.1    0.984    1.4    0.232   1.1
tiles: compactor                  2.496    1.7    0.770    1.1    0.066   0.3
tiles: fill writer                6.864    4.7    2.496    3.6    0.756   3.5
tiles: batch control              0.432    0.3    0.429    0.6    0.436   2.0
tiles: merger read                1.671    1.1    0.610    0.9    0.253   1.2
tiles: merger queues              6.990    4.8    2.765    4.0    1.154   5.3
tiles: merger select              1.605    1.1    0.558    0.8    0.071   0.3
tiles: merger rank                22.695   15.5   7.893    11.4   0.220   1.0
tiles: merger fold                4.707    3.2    1.280    1.8    0.047   0.2
tiles: merger pack                17.531   11.9   5.845    8.4    0.267   1.2
tiles: merger run table           0.691    0.5    0.363    0.5    0.250   1.1
tiles: merger, own registers      9.943    6.8    3.227    4.7    0.326   1.5
tiles: burst former               14.991   10.2   8.858    12.8   0.839   3.8
tiles: reset and scan             0.013    0.0    0.011    0.0    0.010   0.0
tiles: clock tree, root to gates  12.549   8.5    12.549   18.1   12.549  57.3
standard cells                    146.891  100.0  69.333   100.0  21.905  100.0
================================  =======  =====  =======  =====  ======  =====

The clock tree above the gates stops at the gates' clock pins and at the
ungated flops' clock pins. The gate cells count apart. The gated branches are
the gates' output nets and the buffers below them, down to the flops' clock
pins. A flop's internal power includes its clock pin.

==========================  =======  =====  =======  =====  ======  =====
Class (mW, % of the load)   full     %      quarter  %      idle    %
==========================  =======  =====  =======  =====  ======  =====
clock tree above the gates  15.688   10.7   15.688   22.6   15.688  71.6
clock gate cells            1.065    0.7    0.868    1.3    0.756   3.5
gated branches              24.280   16.5   8.194    11.8   0.000   0.0
gated flops, internal       36.167   24.6   14.167   20.4   0.901   4.1
ungated flops, internal     3.182    2.2    3.011    4.3    2.990   13.6
flop outputs                6.315    4.3    2.615    3.8    0.025   0.1
combinational logic         58.983   40.2   23.559   34.0   0.096   0.4
leakage                     1.212    0.8    1.232    1.8    1.449   6.6
standard cells              146.891  100.0  69.333   100.0  21.905  100.0
SRAMs (24, apart)           34.667          11.211          3.094
==========================  =======  =====  =======  =====  ======  =====

Of the tree above the gates, 12.543 mW is in the tiles and 3.145 mW at the
top. If every part scaled with load above the idle floor, quarter load would
read 21.9 + (146.9 - 21.9) / 4 = 53.2 mW, or 36.2%. It reads 16.2 mW more.
The largest parts of that excess, with their registers:

=========================================  ======  =======  =====  ========  ======
Part (mW)                                  full    quarter  idle   q / full  excess
=========================================  ======  =======  =====  ========  ======
tiles: burst former                        14.991  8.858    0.839  59%       4.48
tiles: ``req_data`` and ``req_high``       1.792   2.987    0.035  167%      2.51
top: feeder west register (``beat_data``)  2.913   3.089    0.018  106%      2.35
top: request ports                         3.438   3.143    0.167  91%       2.16
tiles: merger rank                         22.695  7.893    0.220  35%       2.05
tiles: merger pack                         17.531  5.845    0.267  33%       1.26
top: feeder row registers (``row_data``)   5.505   2.532    0.013  46%       1.15
top: SRAM muxing                           4.636   1.810    0.030  39%       0.63
=========================================  ======  =======  =====  ========  ======

Delay chains in the ungated trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of the idle floor, and a fifth of quarter load, is the clock tree above
the gates, which runs in every load. Inside it, the chain of delay buffers that
the tree builder puts ahead of the ungated register tree to meet the gated
branches costs the most per cell. A probe on tile copy 0 and the top at idle
(same netlists and SAIF, cells summed by name) reads::

   tile   delaybuf_*_clk   50 x BUFx16f   0.556 mW per tile, 4.44 mW for eight
   tile   clkbuf_leaf_*    1,249 cells    0.728 mW per tile
   top    delaybuf_*_clk   86 cells       1.184 mW

The tile's chain is 4.44 mW in every load. The tile flow does not trim the
chain as the top's does (``trim_register_delay`` in ``flow/cts.tcl``, set only
in ``flow/backend_sae.tcl``). The cure is in the flow: trim the chain at the
tile too, build the delay from small cells rather than BUFx16f, or clock the
ungated registers through a gate whose enable is tied high, so that their
branch sees the same gate delay and needs no chain. The top's chain also
carries the step that delays its registers behind the tile pins, so it is left
out of the estimate below. Besides the chains, 250 flops per tile and 393 at
the top (valid bits, pointers, counters) load every cycle and sit on the
ungated tree, 3.0 mW in every load.

Whole-bus loads in the feeder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The quarter-load run sends one kept lane per beat with random data in the
other three. In ``rtl/sae_feeder.sv`` the west-edge register (the
``always_ff`` that loads ``beat_data`` on ``accept && host_keep != 4'd0``)
takes all 256 bits of every such beat, so it toggles as much at quarter load
(2.835 mW) as at full load (2.708 mW). The row registers (``g_row``, loaded
when either tile of the row has a lane) and the per-tile registers (``g_tile``,
loaded on ``next_keep != 4'd0``) also move all four lanes for one record, and
the per-tile registers drive the long wires to the tiles' ``in_data`` pins.
The tile's intake already loads each lane on its own keep bit.

The cure is a clock-enable per lane: lane i of each register loads only when
that lane is kept (``host_keep[i]``, ``mask[2r][i] | mask[2r+1][i]``,
``next_keep[i]``). Synthesis then makes four gates of 64 flops out of each one.
The tile reads only kept lanes, so nothing else changes. With the change in a
copy of the RTL, every test of the RTL bench passes (workload, quarter,
uniform, resets, flush, directed, stream_order, credits, apb and random),
and the toggle counts of the RTL in the same power windows are:

==================  ==========  ==========  ==========  ==========
Register (bits)     full        full,       quarter     quarter,
                                per lane                per lane
==================  ==========  ==========  ==========  ==========
beat_data (256)     429,381     429,381     770,985     192,741
row_data (1,024)    1,341,008   373,938     769,405     186,948
tile_data (2,048)   1,670,198   295,114     769,344     184,656
==================  ==========  ==========  ==========  ==========

Request traffic and folding at quarter load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload keeps each tile's keys within 32 lines, so a batch folds to a few
requests. The quarter-load run draws uniform addresses, as the specification
defines it (Targets), so nothing folds and nearly every record becomes a
request of two 256-bit beats. In the power windows the RTL sends 1,792
requests for about 14,360 records at full load (0.12 per record) and 6,214 for
about 6,020 records at quarter load (1.03 per record), twice as many per
cycle. The burst former's request register (``req_data`` and ``req_high``, the
``always_ff`` blocks under "Request register" in ``rtl/sae_burst_former.sv``)
and the request ports' ``port_data`` therefore use more power at quarter load
than at full load. The interface document (Request ports) requires zero in
every unmasked word, so the words cannot simply be held at the port. They can
be held on the way there: the burst former loads only the masked words, and
the port register at the east edge zeroes the others from the mask. Each beat
then changes one word on the long wires instead of two. We put this at roughly
half of the 6.1 mW that these registers and their wires use at quarter load,
and about as much at full load, but it is not measured. The merger's rank and
pack stages (2.05 and 1.26 mW of excess) carry unfolded runs through all six
passes. That follows from the addresses and has no cure short of a different
stimulus, which stays as it is.

Estimates
~~~~~~~~~

Savings of the feeder are the breakdown's figure for each register scaled by
its toggle count per lane over the whole bus. The chain saving is the probe's
figure. Nothing below has been synthesized, placed or routed.

===================================  =====  =======  ====  =========  ======
Change (mW)                          full   quarter  idle  quarter %  idle %
===================================  =====  =======  ====  =========  ======
run 7 tile and run 12 top, measured  146.9  69.3     21.9  47.2       14.9
west register per lane               146.9  67.2     21.9  45.8       14.9
all three feeder registers per lane  136.5  63.7     21.9  46.6       16.0
tile delay chain out                 142.4  64.9     17.5  45.6       12.3
west register and tile chain         142.4  62.8     17.5  44.1       12.3
and request words held (rough)       139.6  60.0     17.5  42.9       12.5
===================================  =====  =======  ====  =========  ======

Lane enables on the row and per-tile registers save more at full load than at
quarter load, so alone they worsen both ratios and take idle over its limit.
The west register and the tile's delay chain help both ratios. No single
change reaches 40%, and the three together are estimated at 42.9%. What is
left is mostly the tile's tree above the gates without its chain (8.1 mW)
and the merger's unfolded passes.

Not measured
~~~~~~~~~~~~

* No changed netlist was built, so every saving above is an estimate. The
  feeder patch passed the RTL bench only, not a netlist bench, equivalence or
  timing. Removing the tile's chain moves the ungated registers' clock
  arrival, and its timing was not looked at.
* 2% of the tile's nets and 3.5% of the top's have no activity in the SAIF
  and take OpenSTA's default. At idle, with every gate closed, the gated
  flops still read 0.901 mW of internal power and the merger queues'
  ``entry`` registers 0.986 mW in all. The cause was not found, and those
  nets are the first suspect.
* Each cell's figure is added in double precision, where OpenSTA adds in
  single, so the sums differ from OpenSTA's totals by up to 1e-5.
* Attribution of cells with generated names follows connectivity. A gate or
  repeater shared by two units goes to the one with more loads.

Run times on the build machine, with three threads:

======================================  ============  ===========
Step                                    Time          Peak memory
======================================  ============  ===========
netlists and parasitics, each level     about 10 s    0.7 GB
bench build (Verilator, three jobs)     23.0 min      7.4 GB
simulations, full, quarter and idle     50, 68, 42 s  0.25 GB
check's power per load (``power.tcl``)  3.8 min       1.45 GB
whole ``scripts/power.sh``              37.4 min
breakdown of all three loads            10.3 min      1.8 GB
======================================  ============  ===========
