.. _top-m7:

Top to M7, with rail vias beside the macros
-------------------------------------------

Run 14 is the top built again on run 13's tile (its views after the tree, and
the routed tile's views from the ECO stage on), with three changes from run 12
that each came from a reading of run 12.

**Signals back to M7.** Over the tiles only M6 runs horizontally, and the
M7-only trials of run 12 left their overflow in gcells that an M6 strap pair
shared with three tracks. The M6 straps go from 0.288 to 0.160 um (the next
width that pdngen allows below 0.288) at the same 10.8 um pitch, and M6 and M7
keep their whole capacity in global routing (the router asked for it,
GRT-0704). A trial on run 12's tree with every other M6 strap left out reached
no overflow too, after 48 minutes; the narrower straps keep the grid's pitch.

**Rail vias beside the macros.** Run 12's VSS drop (16.24%, 114 mV at clock
gate ``_55786_``) sat on the first row above tile 2, at y = 545.40 um. The
macro grids of the tiles and SRAMs took the placement halo (1.08 um), and
pdngen left the core grid's rail vias out of it, so that row's VSS rail had no
via to M5 over the tile's whole width (none between x = 52 and 163 um, against
ten on the next rail up) and its cells reached the grid through 55 um of M1
and M2. The macro grids now take no halo.

**Outline goal.** With the netlist that keeps the register names the top's
cells grew, and at 53% the outline stepped to 496.8 x 745.2 um, over the
locked goal of 363,810 um2. At 54% it is 492.48 x 738.72 um (363,805 um2,
52.9% with the tiles and SRAMs whole).

The tree builder inserted 100 delay buffers to balance the gated branches
(83 in run 12), and legalization failed on one of them that stood where no row
was within its default reach of 27 um (DPL-0036). ``-delay_buffer_derate 0``
left the count at 100; the top's legalization after the tree now reaches 200
by 100 um. The register tree is no better than run 12's: 222 to 1,010 ps at
SS after repair, mean 774 ps, against tile pins at 482 to 520 ps.

==========================  ==================  ==================
Step                        Run 12              Run 14
==========================  ==================  ==================
Outline                     492.5 x 738.7 um    492.5 x 738.7 um
Placement WNS (ideal)       -23.8 ps            +8.4 ps
After the tree and repair   -253.8 ps           -378.7 ps
Global route overflow       0 (M8 in use)       0 (to M7), 11 rounds
Global route, after repair  -114.0 ps, FF hold  -261.3 ps, FF hold
                            -35.7 ps            -22.4 ps
==========================  ==================  ==================

Global routing took 49 minutes with its repair. Detailed routing, at 10
threads with the top's first-pass floors (-300 ps setup, -60 ps hold),
converged in seven passes in 1 h 20 min with a peak of 30.0 GB, all on M7 and
below:

=====  ===========
Pass   Violations
=====  ===========
0      11,490
1      1,794
2      955
3      13
4      3
5      3
6      0
=====  ===========

The ECO stage mended what threshold-voltage swaps can. A first attempt guarded
only the design's worst setup slack while it moved cells to RVT for hold, and
took setup TNS at SS from -0.77 to -10.4 ns; its applying session also crashed
on the first RVT cell, which it had no Liberty for. Both are fixed (a swap may
not worsen the other check through the swapped cell, and the applying session
reads the RVT Liberty). The stage then ran in 3 min 17 s with 697 swaps (674
to RVT, 23 to SLVT)::

   routed, extracted   ss setup -213.6 (TNS -772.8)  hold -31.4   ff hold -57.5 (TNS -1,817.8) ps
   after the swaps     ss setup -200.4 (TNS -562.3)  hold +0.6    ff hold -42.4 (TNS -534.7) ps

78 hold endpoints at FF were left, where no swap on the path kept setup.
Setup at SS is still set by the clock: the top's registers spread from 192
to 977 ps at SS in the extracted tree, and the tile clock pins see 262 ps of
slew. The flow's own extraction reads 238 data pins over the 320 ps slew limit
(worst 440 ps at ``place36449/Y``).

Sign-off of run 14 (``signoff run signoff/sae.toml -D flow=build/flow_next``,
12 jobs, 43 min)::

   SIGNOFF FAIL sae (not signed off): 21 passed; failed: crossings, routing,
   drc, slack, record; open: ir, clocks, electrical, levels

Routing and drc failed only on run 12's pending rows, which are removed: no
signal wire is above M7, and drc found nothing in the 740 of 3,700 windows
that its deck ran on. slack failed on run 12's TT setup row, which is removed
too; its own misses are on pending rows. crossings failed because the APB hold
registers are now named with their instance (``u_apb.access_addr``) and the
configuration's patterns missed them; with the patterns fixed, crossings
passes its 7 items on run 14 (``--only crossings``). record compares with run
12's figures; run 14's are not recorded, since the run was made without
``--record``. With the pending rows and the configuration as landed, a run of
crossings, slack and levels alone on run 14 (``--only``) read crossings PASS,
slack OPEN and levels OPEN; the other checks were not run again.

==========================  =====================  =====================
Figure                      Run 12                 Run 14
==========================  =====================  =====================
Signal wire on M8           125,400 um             none
DRC, sampled windows        93 M8 spacing markers  clean
IR drop, VSS / VDD          16.24% / 2.36%         2.80% / 2.60%
Setup, SS                   -103.9 ps              -200.4 ps
Hold, FF / TT               -38.1 / -21.9 ps       -42.4 / -6.5 ps
Data pins over 320 ps (SS)  355, worst 464 ps      228, worst 440 ps
Clock slew at TT            186.3 ps, 21 pins      176.1 ps, 44 pins
Port skew at SS             144.1 ps               104.1 ps
Gate-level tests            fail in cycle one      pass
Flat insertion, skew        822.2, 336.1 ps        960.4, 420.5 ps
==========================  =====================  =====================

The flat figures are from ``make check-clock`` on run 13's tile in run 14's
top; ``make check-gating`` reads 98.4% of flops gated and 2.8% SLVT, and
``make check-scanshift`` shifted a pattern through the tile's two chains and
the top's ten with no bit wrong. What
sets the top's setup, port skew and flat insertion is its register tree, which
the plan's new budget and its design review address; nothing of it is built.
The remaining IR drop sits over tile 1, which the narrower M6 straps feed, and
was not investigated further.
