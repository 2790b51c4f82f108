.. _clean-build:

Build from a clean checkout
---------------------------

Run 22 is ``make signoff`` on a fresh clone of commit c5c519f, with an
empty home folder and the recipe's pinned settings (14 threads for every
OpenROAD stage, 10 sign-off jobs). The recipe builds the tile to its final
stage, signs it off while the top is built, then signs off the top and runs
the views and the project checks. It started at 08:50 UTC on a machine that
also ran the tile's release run, ``make check-power`` and
``make check-scanshift`` of run 21 and a flat timing session of 8 GB, so
its stage times are those of a shared machine.

**The tile repeats run 15.** Every stage's summary matches run 15's to the
tenth of a picosecond, the detailed route passes through the same violation
counts (28,496, 4,872, 4,024, 165, 14, 9, 8, 8, 0), and the final netlist and
both Liberty views are byte for byte those of run 15. The GDS files differ
only in their time stamps. Run 15 was built from three commits (5554b7f to
detailed route, 197f3be from the ECO stage); the flow changed after it only
where the tile does not reach, and this run shows it.

==========================  ==================  ==================
Tile stage                  Run 15              Run 22
==========================  ==================  ==================
Synthesis                   about 7 min         1.6 min
Floorplan, grid, placement  5.5 min             11.5 min
Clock tree                  4.2 min             5.8 min
Global route                10.9 min            15.0 min
Detailed route              1 h 57 min (8 thr)  2 h 14 min (14 thr)
ECO                         2.3 min             3.1 min
Final and views             3.9 min             7.6 min
Total                       about 2 h 31 min    2 h 59 min
==========================  ==================  ==================

The detailed route took 26.7 GB. Its first pass took 33.8 min at 14
threads against 21 min at 8 threads in run 15, while the tile's release run
(10 jobs) and two Verilator builds of the top ran beside it, so the machine
was oversubscribed and the thread count gained nothing here. The later
passes run on one or two threads whatever the setting.

The top's synthesis and placement repeat run 18's, which run 21 started
from: the netlist is the same file and the placement summary is the same.

**Tile sign-off.** The recipe's ``signoff run signoff/sae_tile.toml`` on run
22 took 31 min beside the top's build and ends ``SIGNOFF FAIL sae_tile``:
26 checks passed, and ``record`` failed on one of its 23 figures::

   FAIL  record       22 of 23 items passed, 0 s
           fail bench_quarter_start_ns: 84, recorded as 162 (within 3.24)

The clone's ``runs/signoff.csv`` still held the tile's figures from before
the bench of cbd8205; they were recorded again in d324927, an hour after
the clone was made, and the same figures pass ``--release`` there. Every
other figure equals run 15's (setup +4.7 ps, hold +3.1 ps, 64,696 cells at
synthesis). ``lock`` had nothing to compare in the clone, which has no
locked limits beside it.

**The top repeats run 21 so far.** Run 21 took its synthesis, floorplan,
grid, placement and clock tree from run 18. Run 22's top netlist is the same
file, and its placement, clock-tree and global-route summaries are the same
as those of runs 18 and 21 (global route after repair: SS setup -48.2 ps,
TNS -138.7 ps, FF hold +1.5 ps, no overflow). The top's stages took longer
than in runs 18 and 21 beside the tile's sign-off and the other runs:

==========================  ==================  ==================
Top stage                   Runs 18 and 21      Run 22
==========================  ==================  ==================
Synthesis                   0.3 min             0.5 min
Floorplan, grid, placement  18.8 min            32.2 min
Clock tree                  5.4 min             7.7 min
Global route                46.8 min            56.3 min
==========================  ==================  ==================

The top's detailed route started at 13:27 UTC, 4 h 37 min into the run.
Twelve minutes later, at 25.9 GB in its first pass, the kernel ended it for
memory, when a second build of the tile and its sign-off had been started
beside it in another checkout. ``make signoff`` was started again in the
clone at 13:58. It rebuilt the tile's synthesis, whose netlist came out the
same file, and then began the tile's floorplan again, although the
floorplan's signature file was unchanged; it was stopped there, before any
database was written. The cause was not found: on a copy of the clone, with
only the synthesis out of date, make rebuilt the netlist and then left the
floorplan alone, as intended. The top's stages were started again at 14:03
with ``make final-top``, with every tile file held by ``make -o`` as in the
earlier runs, and the detailed route was running when this record was
written.

With the top's detailed route and ECO (about 3 h in run 21), its sign-off
(about 70 min), the views and the project checks, the whole build takes
about nine and a half hours, more than one session. The rest of run 22 and
the top's release run are not done.

**Not done or not checked.** The top's detailed route, ECO, final stage and
sign-off of run 22; its views and project checks; a quiet-machine figure
for the tile's detailed route at 14 threads; the cause of the tile rebuild
on the resumed ``make signoff``.
