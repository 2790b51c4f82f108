.. _tile-first-route:

Tile, first clock tree and route
--------------------------------

The clock tree was built with LVT BUFx12 buffers and a BUFx16f root after the
clock gates were upsized to ICGx4. Six settings were tried. The best tree
reaches the sinks 263 to 354 ps after the tile's clock pin at SS (91 ps of
spread, of which about 37 ps is the driving cell that the SDC puts on
``clk``), against the plan's 200 ps for the tile's own tree. With the top's
planned 330 ps trunk the far sinks would land near 680 ps, over the 590 ps
limit, so either the trunk or the tile tree must be shortened.

Hold repair after the tree added about 11,900 delay cells, mostly on the scan
hops, which are ordered by location and so cross the clock spread. Cell
utilization rose from 59% to 72%. Global route then showed no overflow::

   global route after repair, overflow 0
     ss setup WNS -43.3 TNS -179.5 hold WNS 17.3 TNS 0.0 ps
     ff setup WNS 357.7 TNS 0.0 hold WNS 9.7 TNS 0.0 ps

The remaining setup misses end at the clock gate of ``u_merger.u_rank.word``
(about 269 flops). Its enable has 24 logic levels, and the gate is clocked
about 180 ps before its flops, so no repair closes it. It needs the enable
registered one stage earlier in the RTL.

Detailed routing was stopped partway through its second pass, still far from
converging::

   pass 0    22,611 violations (M2 end-of-line keep-out 6,591, then shorts)
   pass 1    about 12,100 violations at 60%, 24 GB, 35 minutes a pass

We read the dense M2 violations as the cost of the 72% utilization that the
hold cells brought. The next run shortens the scan hops by ordering each
chain by clock leaf, reduces the tree's spread, registers the rank stage's
gate enable, and starts detailed routing with 8 threads. No routed database,
GDS, SPEF or routed views exist yet.
