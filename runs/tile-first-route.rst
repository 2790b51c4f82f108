.. _tile-first-route:

Tile, first clock tree and global route
---------------------------------------

The first clock tree of the tile spread its sinks from 242 to 379 ps at SS
(137 ps of skew), well over the plan's 200 ps for the tile's own tree, so the
flat budget of 490 to 590 ps cannot hold with the top's planned 330 ps trunk.
After timing and hold repair the tile routed globally with no overflow::

   global route after repair, overflow 0
     ss setup WNS -43.3 TNS -179.5 hold WNS 17.3 TNS 0.0 ps
     ff setup WNS 357.7 TNS 0.0 hold WNS 9.7 TNS 0.0 ps

Setup is within the 50 ps target but not met, and the figures rest on
global-route parasitics. Detailed routing was started from this database.
