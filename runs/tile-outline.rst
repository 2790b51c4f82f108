.. _tile-outline:

Tile at its outline goal, with a fanout limit and no registers on branch nets
-----------------------------------------------------------------------------

Run 15 is the tile built again from synthesis (the netlist is byte-equal to
run 13's) to close the three items that run 13 left open at sign-off. Each
change comes from a reading of run 13.

**Outline.** The floorplan sized the core from the netlist at 58%, and the
netlist that keeps the RTL register names stepped the width to 109.728 um,
0.4% over the outline goal. The width is now fixed at 109.296 um (18,414 um2
at the row pitch's height of 168.48 um), which puts the scan netlist at 58.0%
of the core. The floorplan stops if a fixed width would put the netlist more
than two points over its utilization.

**Fanout limit.** Run 13's 59-load BUFx5 net (``net6159``) read 358 ps at
SS in sign-off while the flow's estimates kept it under 320 ps. The flow now
sets a fanout limit of 24 in every session where the settings give one, so
repair splits such nets at placement (531 fanout violations, 3,317 buffers in
788 nets, against 4,148 buffers in 565 nets for slew alone in run 13).

**Registers on branch nets.** The first tree of run 15 read 121.3 ps of clock
slew at SS at ``u_front_end.u_fill_writer.entry_data[14][73]``. The builder
had hung 16 of the fill writer's registers straight on level-1 branch nets,
each driven by a BUFx24 about 50 um away that otherwise feeds leaf buffers.
Run 13's one clock pin over the limit at TT (``entry_data[1][67]``, 66.2 ps)
was one of these. The clock-tree stage now moves such a register to the
nearest leaf buffer on its net, one stage later like its neighbours, and
splits slow leaf nets from 50 ps instead of 60 ps::

   first tree    clock pin slew 121.3 ps, SS spread 86.3 ps (272.4 to 358.8 ps)
   16 moved      clock pin slew  44.0 ps, SS spread 78.5 ps (280.3 to 358.8 ps)

==========================  ==================  ==================
Step                        Run 13              Run 15
==========================  ==================  ==================
Outline                     109.728 x 168.48    109.296 x 168.48
Placement cell area         10,887 um2          10,718 um2
Tree (estimate, SS)         255 to 365 ps,      280 to 359 ps,
                            pin slew 89.4 ps    pin slew 44.0 ps
Global route, after repair  -5.8 ps, FF hold    -0.5 ps, FF hold
                            -3.7 ps             +7.1 ps
Detailed route              5 passes, 1 h 37    8 passes, 1 h 57,
                            min, 25.9 GB        27.0 GB
Routed, extracted           -5.3 ps SS setup,   +4.7 ps SS setup,
                            +2.5 ps FF hold     +2.5 ps FF hold
ECO stage                   6 SLVT swaps        6 RVT swaps (hold
                                                to +3.1 ps)
Clock pin slew (flow, SS)   68.7 ps             45.0 ps
Tree at SS after routing    243 to 382 ps       270.8 to 356.6 ps
==========================  ==================  ==================

Detailed routing at 8 threads went down to eight violations after five
passes (two end-of-line and four spacing on M2 to M4) and held there for
three passes before the router's stubborn-tile pass cleared them:

======  ===========
Pass    Violations
======  ===========
0       28,496
1       4,872
2       4,024
3       165
4       14
5 to 7  9, 8, 8
8       0
======  ===========

The ECO stage's code changed after run 13 (a time limit, a guard on the other
check through each swapped cell, and the routing ECO that stays off); run 15
is its first use on the tile.

Sign-off of run 15 (``signoff run signoff/sae_tile.toml -D flow=build/flow15
--record``, 12 jobs, 18 min; an earlier attempt beside the top's detailed
route was ended by the out-of-memory killer in its routing check)::

   SIGNOFF PASS sae_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

========================  ==================  ==================
Figure                    Run 13              Run 15
========================  ==================  ==================
Setup, SS                 +3.2 ps             +4.7 ps
Hold, FF                  +2.5 ps             +3.1 ps
Data slew over 320 ps     46 pins, 358 ps     none
Clock slew at TT          66.2 ps on 1 pin    41.5 ps worst
Clock skew (sign-off)     139 ps              85.9 ps
Port skew                 35.6 ps             37.4 ps
IR drop                   0.27%               0.21%
Power (workload)          12.52 mW            12.54 mW
Outline                   18,487 um2          18,414 um2 (goal 18,420)
Cell area                 11,806 um2          11,622 um2
========================  ==================  ==================

The tile's sign-off figures are in ``runs/signoff.csv``. Its tree still
spreads 86 ps at SS from its clock pin, which leaves 14 ps of the design's
100 ps skew for the trunk and the top's registers (flat check, listed).
