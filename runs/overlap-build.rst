.. _overlap-build:

Build with the top started on the tile's clock-tree views
---------------------------------------------------------

Run 23 is ``make signoff`` on a fresh clone of a59f6b7, with an empty home
folder, started at 01:09:40 UTC. It carries the feeder's lane enables and
the small delay buffers (quarter-load power, above), and it is the first
whole build in which the top is placed, clocked and globally routed on the
tile's clock-tree views while the tile is routed. The machine ran three
power estimates and one local CI run beside it during the first two hours.

**Tile.** The tile's netlist is run 22's (the feeder is at the top), and its
placement repeats run 22's to the last figure, since the thread count of
those stages is unchanged. The clock tree then differs by the delay
buffers alone. Its routing ran at 10 threads beside the top, and its first
pass took 14.9 min against 33.8 min at 14 threads in run 22, when the
machine was more crowded. The recipe's sign-off of the tile passes:

::

   SIGNOFF PASS sae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

======================  ===============  ===============
Tile, sign-off          Run 22           Run 23
======================  ===============  ===============
Setup at SS             +4.7 ps          +12.7 ps
Hold (FF)               +3.1 ps          +4.1 ps
Power at TT (bench)     12.70 mW         12.51 mW
Clock power             3.84 mW          3.67 mW
Clock latency, skew     308.3, 85.9 ps   305.1, 77.3 ps
Clock-pin slew (TT)     41.5 ps          45.4 ps
Placed cells            69,313           69,236
Static IR drop          0.22%            0.20%
======================  ===============  ===============

**Top.** The top's synthesis started at 01:23, once the tile's clock-tree
views were written, and its placement, clock tree and global route took
1 h 11 min at 4 threads, done at 02:34, while the tile routed. The global
route ends at -100.0 ps of setup at SS and -5.4 ps of hold at FF, against
-48.2 and +1.5 ps in run 22. The worst endpoints are the enables of the
SRAM-mux clock gates by region (``_55725__region3/ENA``, launched by
``u_apb_regs.select[3]`` 170 ps after the gate's clock) and
``u_apb_regs`` counters whose carry paths carry HB4 hold cells from the
clock-tree stage's hold repair. Both belong to the clock structure that
the pending row clock/flat describes, and the ECO stage's useful skew
worked on the same class in run 22.

========================  ====================  =========================
Step                      Time                  Note
========================  ====================  =========================
Tile to its tree views    13.5 min              14 threads
Tile to its final stage   1 h 38 min more       10 threads, top beside
Top to global route       1 h 11 min            4 threads, beside the tile
Tile sign-off             17.6 min              10 jobs
Top detailed route        ended after 3 min     kernel, out of memory
========================  ====================  =========================

**Memory.** The tile's sign-off started beside the top's detailed route, as
the recipe of a59f6b7 had it, and the kernel ended the route at 25.8 GB,
2 min 50 s into its first pass, as it had in run 22. The recipe now runs
the tile's sign-off alone before the top's routing (12a7db5). The top's
stages were started again at 03:32 with ``make final-top THREADS=14``.

**Stage signatures.** A first restart, with the tile's views and scan
list held by ``make -o``, began the tile's synthesis again, although the
tile's signature files were unchanged, and was stopped within seconds,
before any tile file was written (only ``synth.log`` and ``synth.time``
were overwritten). The restart that runs held every tile stage file and
the top's own ``grt.odb``. A make without ``-o``, the recipe's own
``make final-top``, had gone straight to the top's detailed route, so the
cascade comes with ``-o``. The overlap of a59f6b7 also held the tile's views
with ``-o``, and a dry run shows that the top's make then runs the tile's
signature rules while the tile's own make may be running them; 12a7db5
drops the ``-o`` and starts the top's make a minute after the tile's.

**Top, routed.** The restarted detailed route took 1 h 10 min at 31.5 GB
and ended with no violation, through counts close to run 22's (23,654,
2,623, 1,815, 114, then 69 down to 0). The ECO stage then read, extracted:

==============================  ===============  ===============
Top, ECO stage (SS unless FF)   Routed           After the ECO's edits
==============================  ===============  ===============
Setup                           -72.1 ps         +8.4 ps
Hold at SS, FF, TT              +0.1, -24.9,     +7.8, +5.0,
                                -35.2 ps         +5.1 ps
Slew violators (SS), worst      56, 365.0 ps     45, 339.5 ps
==============================  ===============  ===============

Its useful skew put 10 delay buffers ahead of the clock pins of 5 clock
gates (-72.1 to -56.5 ps), and setup repair did the rest. Its edits added
215 cells and left 494 nets to route again; that detailed route was running
when this record was written. Run 22's ECO stage left 14 slew violators by
the same count, and its sign-off's slew check passed (318.1 ps worst), so
the 45 here may not pass.

End of run 23
~~~~~~~~~~~~~

The top's ECO detailed route was still running when the working session
ended, which ended it too, and the build machine was then replaced, so run
23's databases are gone. Run 23 therefore has no top beyond the ECO stage's
edits: no final database, no sign-off of the top, no views and no project
checks. Its tile's sign-off (above) stands as recorded; ``--record`` and
``--release`` were not run on it, so ``runs/signoff.csv`` still holds run
15's tile. Run 24 (below) builds the same design again with two flow fixes.
The cause of the cascade with ``make -o`` is not found.
