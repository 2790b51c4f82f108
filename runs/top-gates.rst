.. _top-gates:

Top with clock gates by region and a buffered trunk end
-------------------------------------------------------

Run 16 is the top built again on run 15's tile (its views after the tree, and
the routed tile's views from the ECO stage on). Run 14's top missed setup at
SS by 200.4 ps on a clock-gate enable, and its register tree spread from 192
to 977 ps. Three changes to the top's clock-tree stage were each tried on run
14's placement before this run, then built.

**A trunk buffer at each tile's clock pin.** The trunk's last stage drove the
two tiles of a row from a BUFx24 at the row's centre, over 131 um to each
pin, and the tile pins saw 337 ps of slew at SS. Each tile pin now gets a
BUFx24 just below it.

**Registers off branch nets.** As in the tile (run 15), a register that the
builder hangs on a branch net moves to the nearest leaf buffer on it when it
sees more than 50 ps, and slow nets that drive registers are split from
45 ps. Nets that drive only buffers are left alone, so the register root's
delay chain and the trunks above the gates keep their delay (splitting those
had put the ungated registers 80 ps later in an earlier trial).

**Clock gates by region.** Each of the top's 48 clock gates drove registers
spread over the die, so the builder made long gated branches and balanced
them with about 100 delay buffers. A gate whose registers spread wider than
80 um now gets a copy for each 80 um grid cell of its registers (cells with
fewer than six registers join the nearest larger one), with the same clock,
enable and test-enable nets, placed at its group's centre
(``flow/cts_gates.tcl``). The stage stops if the number of gated registers
changes across the split.

The trials at the clock-tree stage on run 14's placement, each after the
stage's timing repair (setup and hold from the stage's report, arrivals of the
``clk`` registers on placement parasitics):

=====================  ==========  ============  ==============  ===========
Trial                  Setup SS    Hold FF       Registers at    Request-port
                       WNS / TNS   ps            SS, max ps      spread ps
=====================  ==========  ============  ==============  ===========
Run 14's stage         -378.7 /    -14.1         1,010           n/a
                       -16,950
Trunk end buffered     -275.5 /    -2.0          892             n/a
                       -12,641
Gates by region (80    -163.7 /    -14.1         986             91.2
um), no other change   -5,897
Region size 60 um      -198.8      -114.1        1,009           107.6
Region size 100 um     -210.4      -114.6        1,008           109.2
All three (chosen)     -73.5 /     -13.1         911             91.2
                       -862
=====================  ==========  ============  ==============  ===========

The first two rows' maxima come from the stage's own report over all 6,231
register and macro clock pins, the others from a query over the ``clk``
registers alone. The request-port spread is the largest distance of a ``u_req_port`` register
from their mean arrival. Hold repair after the tree varies from trial to
trial (three trials stopped at -114 ps at FF on ``u_apb_regs`` paths with
RSZ-0064, others near -14 ps), so the region sizes between 60 and 100 um may
differ by less than that noise. In every trial the worst enable path starts at
``u_apb_regs.select[3]``, on an ungated leaf at the die's west edge that the
builder reaches through a 380 um chain of BUFx24 repeaters.

Run 16 itself, against run 14:

==========================  ==================  ==================
Step                        Run 14              Run 16
==========================  ==================  ==================
Outline                     492.5 x 738.7 um    488.2 x 732.2 um
Placement (ideal clocks)    +8.4 ps             +3.4 ps
Tree, after repair          -378.7 ps SS, FF    -69.5 ps SS (TNS
                            hold -14.1 ps       -1,109), FF hold
                                                -9.8 ps
Tile clock pins at SS       482 to 520 ps       459 to 497 ps
Top registers at SS         222 to 1,010 ps     215 to 891 ps
Clock gates                 48                  82 (23 split)
Global route overflow       0, 11 rounds        0, 12 rounds
Global route, after repair  -261.3 ps SS, FF    -9.7 ps SS, FF
                            hold -22.4 ps       hold -20.0 ps
==========================  ==================  ==================

The outline follows the tile's, which is 0.432 um narrower; the top's stays
under its goal (357,450 um2 against 363,810 um2).

Detailed routing at 10 threads converged in eight passes in 1 h 22 min with a
peak of 29.0 GB:

=====  ===========
Pass   Violations
=====  ===========
0      19,072
1      1,886
2      1,185
3      38
4      17
5, 6   5, 5
7      0
=====  ===========

The ECO stage read the routed top at -38.8 ps setup at SS (TNS -1,958) and
-51.9 ps hold at FF (TNS -11,309). Its 1,374 swaps (398 to SLVT for setup,
976 to RVT for hold) took setup at SS to +0.3 ps and SS hold to 0.0 ps, and
left FF hold at -43.3 ps on 387 endpoints, where no swap keeps setup::

   routed, extracted   ss setup -38.8 (TNS -1,958)  hold -25.9   ff hold -51.9 ps
   after 1,374 swaps   ss setup  +0.3               hold   0.0   ff hold -43.3 ps

The flow's own extraction counts 180 pins over the 320 ps slew limit after
the ECO stage (238 in run 14), almost all on placement buffers (BUFx2) that
drive the long bus nets described below.

Sign-off of run 16 (``signoff run signoff/sae.toml -D flow=build/flow15
--record``, 12 jobs, after run 15's tile had signed off)::

   SIGNOFF FAIL sae (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical

==========================  ==================  ==================
Figure                      Run 14              Run 16
==========================  ==================  ==================
Setup, SS                   -200.4 ps           met (TT, FF met)
Hold, FF                    -42.4 ps, 51        -43.3 ps, 877
                            endpoints           endpoints
Hold, TT                    -6.5 ps, 4          -0.7 ps, 1
Data slew over 320 ps, SS   228 pins, 440 ps    180 pins, 425 ps
Clock slew at TT            176.1 ps            passes
Port skew, SS               104.1 ps            143.0 ps
Port buffers                8 ``scan_out``      passes
IR drop, VSS / VDD          2.80% / 2.60%       4.16% / 3.49%
Levels                      tile OPEN           passes
Flat clock (check-clock)    960.4 / 420.5 ps    862.0 / 306.4 ps
Flat timing (check-timing)  n/a                 setup -15.3 ps SS,
                                                hold -20.6 ps FF
==========================  ==================  ==================

The one failed check, clocks, failed on its clock-slew pending row, which
nothing failed under any more (the row is removed); its port-skew items are
open on their row. Run again alone with the row removed (``--only clocks``,
its own output folder), clocks reads OPEN with 13 of 16 items passed. Drc ran on 726 of 3,626 windows and found nothing;
levels passes, since run 15's tile says PASS on the same GDS.

What the run shows:

* Setup is closed at every corner. The clock-gate enables that set run 14's
  -200.4 ps are no longer the worst paths, and the ECO stage needed 398 SLVT
  swaps for the rest.
* Hold at FF is no better. The tile views now take an early derate of 0.80,
  so the flow's repair and the ECO stage see tile outputs earlier than flat
  timing does (-43.3 ps through the views, -20.6 ps flat), and 877 endpoints
  are left, mostly tile outputs into the request ports. Hold buffers on the
  routed database need an incremental route that keeps the other wires.
* Port skew got worse (143.0 ps at SS against 104.1 ps). The latest
  request-port register is ``g_sub[7].u_req_port.req_credit``, which has no
  enable and so hangs on the ungated register tree, at 881.5 ps against a
  mean of 738.5 ps. Why the ungated tree reaches the east edge that late was
  not traced.
* The IR drop moved from the tiles to the register tree's root at the die's
  west edge, where the root's BUFx24 chain stands in a few rows (4.16% on
  VSS at ``clkbuf_2_2_2_clk_regs``). The M6 and M7 straps there carry the
  whole root's current.
* Flat timing fails setup by 15.3 ps at SS on tile inputs from the feeder,
  which the views pass: the views are now harsher than flat for hold and
  kinder for setup on those inputs.

Why routed nets miss the slew limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 14's 228 pins over 320 ps at SS came from 156 nets, which its global-route
stage had repaired and seen under the limit. Timed both ways (global-route
estimate on its ``grt.odb``, extracted SPEF on ``final.odb``, which gives
sign-off's 228 pins exactly), they show:

* The routes do not detour. Routed length is 0.98 of the estimate on the 110
  nets that run on M6 (0.90 to 1.00), on the same layers.
* Resistance agrees (0.98 on M6), but extracted capacitance is 1.37 times the
  flow's on those M6 nets (1.12 to 1.56): 0.243 fF/um against 0.176, 80% of it
  coupling to the neighbouring tracks of the packed buses. The request-data
  nets on M3 read 1.29 times.
* Extraction lumps each long segment's coupling at its far node, which
  roughly doubles the far-end slew. Split half and half, the 228 pins fall to
  179.
* The repair itself was eroded before routing: 76 of the 156 nets were
  already over the 256 ps repair target when the global-route stage ended,
  after its setup repair removed buffers.

=========================  ======  =========  ===========  ==============
Net (driver BUFx2)         Length  C est /    Driver slew  Worst load slew
                           um      ext fF     est / ext    est / ext ps
=========================  ======  =========  ===========  ==============
``net36449`` (M6)          237     41.8/65.1  279 / 440    331 / 636
``net39849`` (M3)          152     23.5/31.6  153 / 219    236 / 429
``net36435`` (M6)          241     42.5/62.7  285 / 426    339 / 615
``net36042`` (M6)          231     40.9/61.1  282 / 424    334 / 531
=========================  ======  =========  ===========  ==============

The cure is a slew repair against bus capacitance (each signal layer at the
90th percentile of run 14's extracted capacitance per um) with timing repair
kept on the kit's values, and a second slew repair after the setup repair.
On run 16's ``cts.odb`` that repair treated 2,012 nets against 764 (2,140
buffers, +0.2% area) at the same setup slack, but its first pass took 55
minutes single-threaded, and the trial was stopped before routing. It is not
in the flow yet. The far-end pins of the tiles' ``in_data`` read 500 to 636 ps
in run 14, and neither the flow nor sign-off checks them, since the tile's
Liberty view carries no default transition limit.
