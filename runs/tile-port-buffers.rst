.. _tile-port-buffers:

Tile, input buffers and repair margins
--------------------------------------

Run 7's sign-off found unbuffered beat inputs, one net over the slew limit and
a 5 ps setup miss. The tile's flow now buffers every data input at
placement (521 BUFx2 cells), repairs slew at global route with a 20% margin
in place of 10%, and repairs setup with 10 ps of margin in place of none. The
tile was built again from synthesis with these changes, in a folder of its
own::

   placement          WNS +21.1 ps, 60% utilization
   after the tree     ss setup WNS +10.9, hold WNS +10.0 ps (FF)
   global route       overflow 0
     after repair     ss setup WNS -11.0 ps, ff hold WNS +7.2 ps

The setup margin did not carry through global routing: the worst path is
11 ps short, against -0.8 ps in run 7. Detailed routing (29,356 violations
after its first pass) was stopped in its second pass, so this run has no
routed database, and run 7 remains the tile of record.
