.. _top-tile-straps:

Top with M6 straps through the tile middles, slew repair on scaled capacitance and an SRAM hold guard
------------------------------------------------------------------------------------------------------

Run 18 is the top built again from synthesis on run 15's tile (flow of
a98ab11). Run 17 had left three sign-off items open: hold at FF, data slew and
IR drop on VDD. Each change below comes from a reading of run 17's databases
and sign-off reports.

**IR drop at the tile nodes.** Run 17's sign-off drop, taken over each tile's
outline, rose with the distance between the tile row's middle, where the
analysis draws the tile's current from the centres of its M5 supply pins, and
the nearest M6 strap::

   tile row        middle (y)   nearest M6 strap   VDD          VSS
   tiles 0, 1      635.04 um    1.0 um             1.50/1.55%   1.20/1.23%
   tiles 4, 5      276.48 um    1.2 um             1.64/1.68%   1.20/1.23%
   tiles 6, 7       97.20 um    3.2 um             1.96/2.00%   1.68/1.70%
   tiles 2, 3      455.76 um    5.3 um             2.14/2.17%   1.83/1.85%

The tile rows stand 179.28 um apart, 16.6 strap pitches, so no single offset
of the core grid's M6 straps puts every middle on a strap (the best leaves
3.24 um). The tiles' macro grid now carries M6 straps of its own, at the core
grid's width and pitch, shifted so that one pair runs across the tile's middle
(``flow/pdn_top.tcl``); pdngen then leaves out the core grid's M6 over each
tile, so the number of M6 straps over a tile stays the same (15 pairs against
16). OpenROAD's grid analysis on the power-grid database, with the tiles'
power alone (12.54 mW each) and the M9 straps as sources, read for run 17's
grid what sign-off read (VSS 1.85% against 1.85%, VDD 2.16% against 2.17%)::

   run 17 grid                                   VSS 1.85%   VDD 2.16%
   tile macro grid: one M6 pair per tile only    VSS 2.16%   (not built)
   tile macro grid: M6 at the core pitch,        VSS 1.48%   VDD 1.48%
   one pair through the middle (run 18)

**Hold at FF on tile outputs into the SRAMs.** Timed again on run 17's global
route and on its extracted database, the worst path's clock arrivals at FF
differ by stage. The trunk's segments are estimated at 54 to 63 ps and
extract at 35 to 39 ps; the register leaf to the SRAM clock much less so::

   FF, g_sub[6]          tile clk pin   SRAM clk   wd_in[234] hold slack
   global route          356.2 ps       548.2 ps   +21.7 ps
   routed, extracted     267.5 ps       508.9 ps   -17.2 ps
   g_sub[3] tile pin     366.9 ps (global route), 308.1 ps (routed)

Run 17's extraction gives the trunk's wires 0.072 fF/um (262 um on M4) to
0.085 fF/um (180 um on M5), and 0.14 fF/um where they run beside the M6 row
buses; the kit's layer capacitance is 0.15 to 0.19 fF/um. The resistance
agrees (19 to 20 ohm/um on M4 and M5). The paths cannot take that difference
out of their setup slack at the same endpoints: at SS the worst setup paths
of the top run from the tile's ``role_fill`` output through five BUFx2 fanout
buffers into the same SRAM data pins (+3.1 ps in run 17), so hold delay has to
go on the data leg, not at the SRAM pin. A hold repair on run 17's extracted
database, as a probe, did that with 92 buffers and left FF hold at +15.0 ps and
SS setup at +3.1 ps.

Run 18 makes two changes for this. The top is placed, clocked and routed on
the routed tile's views (``TILE_VIEWS_FROM=final`` is now the default): the
views after the tile's tree put ``mwr_data[14]`` 13 ps later at FF than the
routed tile does. Global route's repairs give the SRAM clock pins 50 ps of
hold uncertainty (the SDC's 10 ps and 40 ps for the trunk's estimate); the
sign-off SDC is unchanged.

**Data slew.** Run 17's worst slew pin, ``_51875_/Y`` at 368 ps, is an INVx1
driving ``u_feeder.tile_data[627]`` across 93 um to one load; the others are
long bus nets of the same kind. Slew repair at global route now sees every
layer's capacitance at 1.45 times the kit's (long bus nets extract at 1.37
times on average and up to 1.56, run 14), with the timing repairs on the kit's
values.

**Reset synchronizers in the flat timing check.** ``make check-timing`` listed
the four reset synchronizers' first stages as unconstrained in every mode,
since the flow's input buffers stand between ``rst_n`` or ``presetn`` and D,
and the check looked for the port on D's own net. It now follows buffers back
to the port. On run 15's tile in run 17's top (ss/func session) it counts 0
unconstrained endpoints and 4 first stages; its negative test turns the
buffer ahead of the core synchronizer's first stage into an inverter and sees
that D listed as unconstrained.

**Routing ECO on run 17, a trial.** The ECO stage's routing ECO
(``eco_route``, off by default) was tried on run 17's routed top at 4
threads. Its placement session repaired slew and hold on run 17's extracted
parasitics in 2.8 minutes::

   routed, extracted            ff hold -30.6 ps (TNS -4,070)   ss slew 31 pins, 368.3 ps
   after repair (new nets       ff hold +15.0 ps                ss slew  8 pins, 329.1 ps
   without wires)               1,215 cells added, 2,413 nets to route again

Its detailed route worked on the whole block, as the route stage does: the
first pass took 78 minutes at 4 threads (peak 27.3 GB) and left 5,778
violations, and the second pass had reached 10% after 8 minutes when the
trial was stopped to free the machine. At the top, a routing ECO therefore
costs about as much as the route stage's detailed route, and it stays off.

**The global-route estimate against extraction.** Run 17's global-route
database was timed again with every layer's capacitance scaled, beside its
extracted final database (clock arrivals are the midpoint of early and late
at each pin; setup and hold on the sign-off SDC)::

   scale of the kit's   tile clk pins, FF   SRAM clk mean, FF   SS setup      FF hold at
   capacitance          (8 tiles)           (24 SRAMs)          worst         g_sub[6] wd_in[234]
   1.0 (the flow)       354 to 392 ps       528.1 ps            -31.4 ps      +21.7 ps
   0.8                  320 to 351 ps       499.6 ps
   0.65                 293 to 320 ps       477.6 ps            +35.9 ps      -1.1 ps
   0.5                  266 to 288 ps       454.6 ps
   routed, extracted    286 to 329 ps       478.1 ps            -23.6 ps      -17.2 ps
                                                                (before the   (after the
                                                                ECO's swaps)  ECO's swaps)

At 0.65 the clock arrivals of both the tile trunk and the register tree agree
with extraction within about 10 ps (the two southern tiles 26 ps late), while
data paths agree at the kit's value: setup at 1.0 reads -31.4 ps against
-23.6 ps routed, at 0.65 it reads +35.9 ps. The hold figure at 0.65 is still
some 16 ps kinder than the routed one, after swaps that slowed that path. The clock nets run apart from the
dense signal wiring for which the kit's values were fitted. The next run's
hold repair at global route should therefore see the clock wires at about
0.65 of the kit's capacitance, with setup repair on the kit's values; the
SRAM clock guard of run 18 stands in for that until then.

**Run 18.** Flow of a98ab11 from synthesis to the final stage, 10 threads.
The global-route stage took 3 h 6 min, against 37 min in run 17: its slew
repair on the scaled capacitance found 2,185 violations and added 1,863
buffers in 1,488 nets (about 50 minutes), hold repair with the SRAM guard
found 3,496 endpoints and added 643 buffers (about 2 hours), and the second
slew repair found 575. Detailed routing converged in 22 passes in 1 h 31 min
(23,423 violations after the first pass, 2,659 after the second, 0 after the
last), 30.5 GB at 10 threads.

==========================  ==================  ==================
Step (flow's own figures)   Run 17              Run 18
==========================  ==================  ==================
Placement (ideal clocks)    +3.4 ps             +13.3 ps
Tree, after repair          -70.8 ps, FF hold   -85.4 ps, FF hold
                            +6.2 ps             +14.2 ps
Global route, before        -105.3 ps, FF hold  -87.8 ps, FF hold
repair                      -36.9 ps            -46.0 ps (SRAM
                                                guard in)
Global route, after repair  -25.1 ps (TNS       -40.2 ps (TNS -821.8),
                            -29.9), FF hold     FF hold -20.3 ps
                            +2.6 ps             (SRAM guard in)
Routed, extracted           -23.6 ps (TNS       -43.2 ps (TNS -400.9),
                            -587), FF hold      FF hold -8.0 ps
                            -30.6 ps            (TNS -18.8)
After the ECO stage         +3.1 ps, FF hold    -25.3 ps (TNS -39.7),
                            -23.1 ps (1,067     FF hold -0.7 ps (33
                            swaps)              swaps)
Data slew over 320 ps (SS,  31 pins, 368 ps     5 pins, 373 ps
flow's extraction)          (sign-off)
==========================  ==================  ==================

Routed hold at FF went from -30.6 ps to -8.0 ps. Setup is now the top's
worst item: the worst path at SS runs from ``u_apb_regs.select[2]`` across
the die through three wire buffers to the enable of a regional copy of a
clock gate (``_55676__region3/ENA``), on SLVT cells already, so the ECO
stage's swaps cannot mend it; in run 17 the same class of path met.

Sign-off of run 18 on ir, slack, electrical and clocks alone (``signoff run
signoff/sae.toml -D flow=build/flow18 -j 14 --only ir,slack,electrical,clocks``,
own output folder, 22 minutes). It is no sign-off run: drc, lvs,
routing, gatesim, levels, goals and the other checks were not run on run 18,
for want of time in the session, and nothing was recorded in
``runs/signoff.csv``::

   OPEN  electrical   9 of 13 items passed
   FAIL  slack        31 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  ir           2 of 3 items passed (the drop passes on both nets;
                      the failure is the pending row, which nothing fails
                      under any more and which is removed)

==========================  ==================  ==================
Figure                      Run 17 (whole       Run 18 (ir, slack,
                            sign-off)           electrical, clocks)
==========================  ==================  ==================
Setup, SS                   +3.1 ps             -25.3 ps, 2 endpoints
                                                (TNS -39.7 ps)
Hold, FF                    -23.1 ps, 171       -1.2 ps, 2 endpoints
                            endpoints           (host_valid into
                                                ``u_feeder.beat_keep[1]``)
Hold, TT                    met                 -0.3 ps, 1 endpoint
Data slew over 320 ps, SS   31 pins, 368.3 ps   5 pins, 373.0 ps
Data slew over 320 ps, TT   3 pins              1 pin
IR drop, VSS / VDD          1.85% / 2.17%       1.48% / 1.48%
Clocks                      pass (port-skew     pass, 16 of 16
                            row removed)
==========================  ==================  ==================

What the run shows:

* The M6 straps through the tile middles close the IR drop, at the figure
  that the grid estimate gave beforehand (1.48% on VSS).
* Hold at FF is nearly closed: the routed database read -8.0 ps against
  run 17's -30.6 ps. The estimate of the clock wires remains the cause to fix
  at global route (the calibration above), in place of the SRAM guard.
* The slew repair on 1.45 times the capacitance cut the slew pins from 31 to
  5, but its 1,863 buffers cost global route two and a half hours more and,
  with the new placement, setup: a cross-die path into a regional
  clock-gate copy now misses by 25.3 ps.
