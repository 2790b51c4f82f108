.. _tile-eco:

Tile with RTL register names, through layout and sign-off
---------------------------------------------------------

Run 13 is the tile of commit d3ef6a9, whose synthesis keeps the RTL register
names, taken from its global-route database to GDS. Two detailed routes of
it had been ended by the machine's out-of-memory killer beside the top's; this
one ran alone at 8 threads and converged in 1 h 37 min with a peak of 25.9 GB:

=====  ===========
Pass   Violations
=====  ===========
0      20,480
1      4,221
2      3,145
3      98
4      1
5      0
=====  ===========

The routed tile missed setup at SS by 5.3 ps on the merger's clock-gate enable
(``_106432_/ENA``), as run 7 had. The new ECO stage (``flow/eco.tcl``, between
route and final) extracts the routed database and moves the LVT cells of each
failing path to SLVT, or to RVT for hold, keeping a swap only while the other
check holds. A swap keeps the footprint, so no wire moves. Six swaps did it::

   routed, extracted   ss setup -5.3 (TNS -22.7)  hold +23.1   ff hold +2.5 ps
   after 6 swaps       ss setup +3.2              hold +23.1   ff hold +2.5 ps

The stage was first tried on run 7's routed tile, where three swaps took setup
from -5.1 to +3.2 ps. Its hold side found nothing to mend in either run (the
one endpoint under the 3 ps margin is at +2.5 ps and stays there).

The tile's abstract LEF now obstructs the whole outline. The view written
after the tree obstructed from x = 1.10 um and the routed one from 0.43 um,
so a top routed on the early view could have crossed the routed tile's wires.
With the outline, the two LEFs of run 13 are the same.

Sign-off of run 13 (``signoff run signoff/sae_tile.toml -D flow=build/flow_next
--record``, 8 jobs, 19 min)::

   SIGNOFF OPEN sae_tile (not signed off): 24 passed; open: clocks, electrical, goals

========================  ==================  ==========================
Figure                    Run 7               Run 13
========================  ==================  ==========================
Setup, SS                 -5.1 ps             +3.2 ps
Hold, FF                  +4.7 ps             +2.5 ps
rtl (registers by name)   fail, 1,325 open    pass
Port buffers              261 inputs without  pass
Data slew over 320 ps     40 pins, 353 ps     46 pins at SS, 358 ps
Clock slew at TT          pass                66.2 ps on 1 pin
IR drop                   n/a                 0.27%
Power (workload)          12.29 mW            12.52 mW
Outline                   18,414 um2          18,487 um2 (goal 18,420)
========================  ==================  ==========================

What is still open, each a row in the pending list:

* One BUFx5 net of 59 loads (``net6159``) reaches 358 ps at SS at sign-off,
  where the flow's own extraction kept it under the limit. The flow needs a
  fanout limit on such nets, which means a new route.
* One clock pin is 6.2 ps over the 60 ps slew limit at TT. The flow times
  clock slew at SS and FF only.
* The netlist that keeps the register names is 0.4% larger, so the outline,
  sized from it at 58%, stepped by one site pitch to 109.728 um and misses the
  outline goal by 0.4%. The next tile run fixes the outline instead.

The tile's clock tree spreads 139 ps at SS (243 to 382 ps), more than the
100 ps skew limit allows the whole design. The power breakdown found 50 delay
buffers ahead of the ungated registers in each tile, which the tile's flow
does not trim as the top's does.

The cts.tcl of commit 28e3b02 widens the legalizer's reach where a level sets
``clock_place_args``; the tile sets nothing, so run 13's tree is what that
commit builds. Its cts stage was not run again.
