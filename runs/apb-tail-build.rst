.. _apb-tail-build:

Build with the APB reset-tail mend and the top's clock on M6 and M7
-------------------------------------------------------------------

Run 25 is ``make signoff`` on a fresh clone of 53b8e57, on a new machine of
the same kind, with the build folder on its cache disk. Since run 24
(9d39cf8) it carries two changes that reach the layout:

* 659c941: ``sae_apb`` counts an access that arrives while the APB side
  leaves its own reset against the core reset (``runs/``, reset review).
  It is top logic only; the tile's synthesis gives the same netlist.
* 79716c6: the top's clock nets route on M6 and M7, and its clock-tree stage
  repairs clock nets again after the split pass. Run 24's trials judged
  this at global route on run 24's tree; run 25 is its first build.

The tile's stages up to its clock-tree views were started at 20:59 UTC from
0ba2d9e, whose tile inputs differ from 53b8e57's only in ``rtl/sae_apb.sv``;
the recipe on 53b8e57 then ran the tile's synthesis again, which gave the
same netlist (same SHA-256), so no later tile stage ran again.

**Tile.** The tile's detailed route took 1 h 41 min at 10 threads beside
the top's placement, clock tree and global route (27.3 GB), against 2 h 27
min in run 24 on the machine before. The final stage repeats run 23's and
run 24's figures: extracted, setup +12.7 ps and hold +21.3 ps at SS, hold
+4.1 ps at FF, clock arrival 269.4 to 346.7 ps (mean 305.1) at SS, clock-pin
slew 45.4 ps at TT, 18,414 um2.

**Top to global route.** With the clock nets on M6 and M7 and the repair
after the split pass, the top's clock-tree stage and global route give:

=================================  ===========  ===========
Top, SS unless noted               Run 24       Run 25
=================================  ===========  ===========
Registers after the tree, ps       218.0-885.5  210.0-876.7
Setup WNS at global route, ps      -233.5       -64.2
Setup WNS after its repair, ps     -108.7       -24.6
Setup TNS after its repair, ps     -508.4       -69.6
Hold WNS after repair (FF), ps     +1.9         +5.8
Overflow                           0            0
Global route stage                 1 h 3 min    38 min
=================================  ===========  ===========

**Top's detailed route.** Started at 23:28 UTC at 14 threads, alone apart
from the tile's sign-off at 2 jobs, it ended with 0 violations after 1 h
28 min (peak 30.9 GB): 21,827 violations after the first pass (34.7 min),
121 after the fourth, 0 at the end. Run 24's, beside the tile's sign-off
and three trial sessions, took about 4 h 45 min.

Extracted on the routed top (the ECO stage's own extraction, before its
repairs), and with a probe on the same parasitics at SS through the tile's
clock-tree views:

=================================  ==========================================
Routed top, extracted              Run 25
=================================  ==========================================
Setup WNS, SS / TT / FF, ps        -22.0 / +37.7 / +252.8
Hold WNS, SS / TT / FF, ps         -1.1 / -6.1 / -1.3
Slew violators, SS                 37, worst 369.8 ps
Tile clock pins at SS, ps          440.7 to 484.0
Top registers at SS, ps            up to 820.6 (mean of all sinks 734.3)
SRAM clock pins at SS, ps          700.1 to 795.6
=================================  ==========================================

The tile pins arrive about 20 to 40 ps earlier than the 460 to 500 ps of
runs 21 and 22, so the trunk still takes most of the flat budget; with the
tile's own tree (269.4 to 346.7 ps at SS) the flat insertion delay stays
above 590 ps. ``make check-clock`` did not run on run 25.

**Top's ECO and final stage.** The ECO stage (1 h 9 min, 31.3 GB) buffered
25 slew nets at their drivers, put 7 delay buffers ahead of the clocks of 5
clock gates, rerouted incrementally to 0 violations, and made 49 RVT swaps
for hold:

=================================  =====================  =====================
Top, extracted                     After routing ECO      After the swaps
=================================  =====================  =====================
Setup WNS, SS / TT / FF, ps        +7.1 / +47.0 / +253.8  same
Hold WNS, SS / TT / FF, ps         -8.6 / +6.4 / -7.2     +3.2 / +6.4 / +1.9
=================================  =====================  =====================

Three data pins stay over the 320 ps slew limit at SS (``_51390_/Y``
333.4 ps, ``_51370_/Y`` 326.2 ps, ``_53202_/Y`` 320.2 ps). The final stage
reads the top's registers at 177.6 to 771.7 ps (mean 684.8) at SS.

**Top sign-off.** The recipe's ``signoff run signoff/sae.toml -D
flow=build/flow --out build/signoff/sae -j 10`` started at 02:05 UTC. Two
checks fail:

::

  FAIL  electrical   11 of 13 items passed, 843 s
        fail slew/func/SS: 3 pins over; worst _51390_/Y 0.3334 ns (at most 0.32), _51370_/Y 0.3262 ns (at most 0.32)
  FAIL  clocks       13 of 16 items passed, 1294 s
        fail port_skew/func/SS/clk: 0.12993 ns (at most 0.05), u_feeder.beat_keep[0]$_SDFF_PN0_/CLK at 0.5621, mean 0.692; 5 of 2694 port registers over

The port-skew miss is new with a59f6b7, whose top had not reached sign-off
before. Its feeder loads each host lane on its own keep bit, so the 256
data registers behind ``host_data`` now sit behind clock gates at about
690 ps, while the keep registers behind ``host_keep`` stay on the
ungated branch: ``beat_keep[0]`` to ``[3]`` arrive at 562.1 to 601.5 ps at
SS. The fix that follows from it is to delay the ungated host-port
registers to the mean of their port group, as the clock-tree stage already
does for the request ports' ungated registers. The three slew pins were not
diagnosed in this session. The run ended at 02:55 UTC with ``SIGNOFF FAIL
sae (not signed off): 28 passed; failed: clocks, electrical``; setup
+7.1 ps, hold +1.9 ps, 229.55 mW at TT, and drc clean on 726 of the die's
3,626 windows.

**Not run.** The top's sign-off was not run with ``--record``, the
recipe's ``make views`` and ``make checks`` had not finished when this
record was written and give no figure here, ``make check-clock`` did not
run, and the top's ``scan_out`` ports were not measured.

======================  ====================  ====================
Stage (wall clock)      Tile                  Top
======================  ====================  ====================
Placement               5.2 min (14 thr)      17.3 min (4 thr)
Clock tree              6.8 min (14 thr)      10.7 min (4 thr)
Global route            11.5 min (10 thr)     38.1 min (4 thr)
Detailed route          1 h 41 min (10 thr)   1 h 28 min (14 thr)
ECO                     2.0 min               1 h 9 min
Final                   5.8 min               2.5 min
======================  ====================  ====================

The tile's and the top's final databases were ready at 02:05 UTC, 5 h 6
min after the tile's first stage started.
