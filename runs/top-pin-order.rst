.. _top-pin-order:

Top, pin order of the mirrored tiles
------------------------------------

The overflow of the first top placement sat over the centre of the four east
tiles, along each row's north edge, and was almost all horizontal M6::

   M2   4966756  1188252  23.92%  3 / 0 / 504
   M4   4852313   743241  15.32%  3 / 0 / 376
   M6   5004817   812731  16.24%  3 / 0 / 3051
   Total                          9 / 6 / 3951

The nets there were the east tiles' own request buses and the broadcast data
(``g_sub[3].req_data``, ``tile_data``). The tile had its beat pins on the west
half of the north edge and its request pins on the east half. The east tiles
are mirrored, so in them the request bus turned back east over the beat pins,
and about 845 wires crossed the worst cut instead of about 570. The plan's M6
budget assumed an order that reads the same both ways.

The beat and request pins are now interleaved along the whole north edge in
proportion to their counts. The tile and the top were placed again from the
same netlists:

===========================================  ============  ============
Figure                                       Old order     Interleaved
===========================================  ============  ============
Tile WNS at placement (SS, ideal clocks)     +29.2 ps      +20.7 ps
Top WNS at placement                         +75.6 ps      +14.2 ps
Top trial global route overflow              3,951         704
of which M6                                  3,051         467
Top wire length                              2,850,975 um  2,733,412 um
===========================================  ============  ============

The top's new worst path runs inside the feeder, from the select register to
a per-tile keep mask, so it does not cross a tile pin. Some overflow remains
along the north edges of rows 1 and 3 and was not investigated. Each variant
was placed once, so the 8.5 ps tile difference is within placement noise.

The row channels were also fixed. The 12 um channel had been snapped to the
2.16 um site grid row by row, leaving 10.80, 12.96 and 10.80 um. The channel
is now floored to a multiple of 2.16 um, 10.80 um everywhere, which the
floorplan check passes at the floorplan stage.
