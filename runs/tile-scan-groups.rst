.. _tile-scan-groups:

Tile, scan chains by clock group
--------------------------------

In the first tile route, hold repair after the tree added about 11,900 delay
cells, and most sat on scan hops. The chains were stitched in plain location
order, so neighbouring flops on a chain were usually clocked by different
gates, and each hop saw the difference between two gated branches. The
stitcher now groups the flops by the net on their clock pin before the tree
(a gate's output, or the free-running clock), orders the groups by their
centre along a serpentine, and walks each group's own flops along a serpentine
of ten-row bands. A chain then changes branch only at a group's end.

The RTL, floorplan, tree settings and repair margins were the same as in run
4. At SS with 5% OCV:

=====================================  ================  ================
Figure                                 Run 4 (location)  Run 7 (groups)
=====================================  ================  ================
Hold TNS at FF after the tree          -36,713 ps        -5,905 ps
Cells after tree and repair            79,743            68,984
Tree arrival at SS                     263 to 354 ps     276 to 362 ps
Setup WNS after the tree's repair      -56.3 ps          +8.2 ps
Global route wire length               not recorded      664,340 um
Setup WNS at global route, repaired    -43.3 ps          -0.8 ps
Hold WNS at global route, repaired     +9.7 ps (FF)      +9.3 ps (FF)
=====================================  ================  ================

The rank-stage enable path of the merger, which missed by 43 to 77 ps in run
4, now meets after repair. It still launches from a late leaf and captures at
an early one, so it stays the tile's worst path and is watched at each run.

Grouping costs wire. Placement-stage wire length rose from 524,157 um to
592,697 um, since a group's serpentine crosses the group's whole extent in
every band.

Detailed routing (8 threads) converged in eight passes and 1 h 57 min, with a
peak of 27.4 GB::

   pass 0  28,904   (M2 end-of-line keep-out 7,191, rechecks 4,616)
   pass 1   4,572
   pass 2   3,557
   pass 3     106
   pass 7       0

The first pass found more violations than in run 4 at a lower utilization
(65% after repair against 72%), so the M2 pin-access load, not the hold
cells alone, sets the router's work at this density on M2 to M5. The next
routes start from the same settings, since this one converged.

The final stage extracted the routed tile, wrote its views one corner per
session from the SDC without the clock driver, and streamed the GDS. A whole
``signoff run`` of the tile followed on that database::

   SIGNOFF FAIL sae_tile (not signed off): 23 passed;
     failed: rtl, slack, electrical, record
   fail setup/func/SS: -0.005137 ns, _106468_/QN to _106432_/ENA; 1 of 33629 endpoints
   fail slew/func/SS: 40 pins over; worst _078626_/A 0.3332 ns (at most 0.32)
   fail port_buffers: 261 ports meet logic with no buffer or pad between
   fail registers: 1325 of 16636 registers' next states differ from the RTL

DRC, LVS, IR, power, equivalence with the synthesized netlist, the gate-level
bench, crossings, coverage and mutants passed. The record check wanted a
first row in ``runs/signoff.csv``, which a second whole run wrote with
``--record``.

The rtl check pairs registers by name. 84 registers of the final netlist
have no partner, 12 of which keep generated names from synthesis (such as
``_106457_``), and 95 RTL bits have none (mostly
``u_merger.u_run_table.bank_one[16]``). Every register that reads them is
then compared against free inputs. A Yosys ``rename -wire`` of the flops
before mapping was tried and left the 12 generated names as they were, so
the cause is still open.

The slew misses sit on one buffered high-fanout net whose estimate in the
flow stayed under 320 ps. The unbuffered beat inputs were never given port
buffers in the tile's flow. An ECO stage that buffered the ports, repaired
slew and rerouted from a fresh session on the routed database was tried and
stopped: its repairs ran without parasitics (EST-0027), and the router's
first pass on the result reported about 1.09 million violations. It is not
in the flow. Both fixes go into the tile's placement and route stages for its
next run.

The layout picture shows a strip along the west edge, about a sixth of the
width, with almost no wires over it. It was not investigated; if the placer
keeps logic out of it, the rest routes at a higher density than the 65%
average.

A second whole run with ``--record`` wrote the first rows of
``runs/signoff.csv`` and ended the same way, without the record check::

   SIGNOFF FAIL sae_tile (not signed off): 23 passed; failed: rtl, slack, electrical

Flat clock check of this tile inside the top of run 8 (``make check-clock``,
top wires estimated)::

   tile   133608 sinks   786.4 to  958.4 ps
   top      6190 sinks   735.3 to 1071.8 ps
   insertion 1071.8 ps (at most 590), skew 336.5 ps (at most 100)
   CLOCK FAIL
