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
