.. _top-first-placement:

Top, first placements
---------------------

The first placement of the top missed setup by 224 ps. Every failing path
started at ``scan_en``, which the flow leaves free so that shift paths get hold
repair, and ran through its buffer tree into the APB crossing's bound::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: access_wdata[29]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
   ...
                           -110.0   slack (VIOLATED)

``scan_en`` is constant in both sign-off modes and changes only between shift
and capture, so the flow's constraints bound it by one shift cycle (5 ns) in
place of the 1 GHz budget. The next placement met setup at +75.6 ps. Its worst
paths are the feeder's select register fanning out into the keep-mask logic
and the per-tile clock-gate enables, and the east-strip credit registers
driving ``req_credit`` across the die.

The trial global route of the second placement left 3,951 overflows (M6
3,051, M2 504, M4 376), at most 3 per gcell, in the channels along the north
edge of the east tiles. The east tiles are mirrored, so their request pins
land on the west half of the north edge and the request bus runs back east
over the beat pins on M6. A tile pin order that reads the same in both
orientations is the planned fix.

The floorplan check also fails on the row channels: the rows are rounded to
the 2.16 um site grid, which leaves 10.80, 12.96 and 10.80 um between them
against the 12 um limit.
