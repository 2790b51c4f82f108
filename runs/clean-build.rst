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

**The top repeats run 21.** Run 21 took its synthesis, floorplan, grid,
placement and clock tree from run 18. Run 22's top netlist is the same file,
its placement, clock-tree and global-route summaries are the same as those
of runs 18 and 21 (global route after repair: SS setup -48.2 ps, TNS
-138.7 ps, FF hold +1.5 ps, no overflow), its detailed route passes through
the same violation counts (22,583, 2,650, 1,941, 108, 36, 32, 31, 31, 14, 13,
13, 8 and on to 0), its ECO adds the same 162 cells and ends with the same
figures (SS setup +23.4 ps, FF hold +3.2 ps after five RVT swaps), and its
final netlist and final summary are byte for byte run 21's. Stage times:

==========================  ==================  ==================
Top stage                   Runs 18 and 21      Run 22
==========================  ==================  ==================
Synthesis                   0.3 min             0.5 min
Floorplan, grid, placement  18.8 min            32.2 min
Clock tree                  5.4 min             7.7 min
Global route                46.8 min            56.3 min
Detailed route              1 h 33 min          1 h 17 min
ECO                         1 h 31 min          1 h 5 min
Final                       3.4 min             2.3 min
==========================  ==================  ==================

The top's detailed route took 32.1 GB and its ECO 31.3 GB (largest
resident size). The ECO's detailed route of 324 nets took 58.1 min, against
81.9 min in run 21.

**How the run went.** The top's first detailed route started at 13:27 UTC,
4 h 37 min into the run. Twelve minutes later, at 25.9 GB in its first
pass, the kernel ended it for memory, when a second build of the tile and
its sign-off had been started beside it in another checkout. ``make
signoff`` was started again in the clone at 13:58. It rebuilt the tile's
synthesis, whose netlist came out the same file, and then began the tile's
floorplan again, although the floorplan's signature file was unchanged; it
was stopped there, before any database was written. The cause was not
found: on a copy of the clone, with only the synthesis out of date, make
rebuilt the netlist and then left the floorplan alone, as intended; the
signature files of the clone show no rewrite (the floorplan's is still that
of 08:52). The top's stages were started again at 14:03 with ``make
final-top``, with every tile file held by ``make -o`` as in the earlier
runs. That route was ended at the end of the working session. The next
session started it again at 14:20 with the same command and the top's
global-route database held as well; route, ECO and final ran through to
16:44 UTC.

Two minutes into that route, the clone was brought forward to 2fa5d35
(``git merge --ff-only``): the commits after c5c519f change the run record,
the sign-off record ``runs/signoff.csv``, the project checks and the
``make signoff`` recipe, and no input of a flow stage. The remaining steps of
the recipe were run one by one, with every stage file held (``make -o``):
the tile's sign-off beside the top's route and ECO, then the views, the
project checks and the top's sign-off.

**Tile sign-off.** In the recipe, the tile's ``signoff run`` (10 jobs, 31
min, beside the top's build) ended ``SIGNOFF FAIL sae_tile``: 26 checks
passed, and ``record`` failed on one of its 23 figures::

   FAIL  record       22 of 23 items passed, 0 s
           fail bench_quarter_start_ns: 84, recorded as 162 (within 3.24)

The clone's ``runs/signoff.csv`` still held the tile's figures from before
the bench of cbd8205; they were recorded again in d324927, an hour after
the clone was made, and the same figures pass ``--release`` there. Every
other figure equals run 15's (setup +4.7 ps, hold +3.1 ps, 64,696 cells at
synthesis). ``lock`` had nothing to compare in the clone, which has no
locked limits beside it.

At 2fa5d35 the tile's sign-off was run again in the clone (2 jobs, beside
the top's detailed route and ECO, 1 h 56 min). ``record`` passed, and
``rtl`` failed::

   FAIL  rtl          4 of 5 items passed, 6289 s
           fail registers: 628 of 16703 registers' next states differ from
           the RTL: u_front_end.u_fill_writer.blocks[0], ...
           note: 21 registers of the RTL have no partner: u_merger.runs[5], ...

The netlist, the final database and every RTL and bench file had the same
hashes as in the release run of run 15, whose ``rtl`` proved 16,725 of 16,725
registers. ``signoff run ... --only rtl`` on the same build right after it
(2 jobs, same empty home folder) passed in 102 s, and the release run below
passes it too. The check's verdict on these inputs changed with the load
on the machine, whose memory was down to about 3 GB beside the top's
detailed route at the time; the cause inside the command was not looked
into. The ``rtl`` failure stands in this run's record as it was printed.

**Release runs.** The release runs were made from the main checkout at
2fa5d35 (the same commit, with no local change), on run 22's databases, so
that ``lock`` compares the locked limits. The first pair read them from the
clone's build folder by its absolute path:

- ``signoff run signoff/sae_tile.toml --release`` (3 jobs, 47 min, beside
  the top's ECO): ``SIGNOFF PASS sae_tile: 28 passed``, ``lock`` and
  ``record`` among them.
- The top's first ``--release`` run (8 jobs) was started while the tile's
  release run was still writing its report into the folder that the top's
  ``power`` and ``ir`` read; both ended ``ERROR ... there is no file
  build/signoff/sae_tile/report.json`` after 808 s. It was stopped and
  started again once the tile's report was in place.
- The second (9 jobs, 49 min) ended ``SIGNOFF FAIL sae: 28 passed; failed:
  levels, record``::

     FAIL  levels       0 of 1 items passed, 0 s
             fail sae_tile: no run of its own has judged this GDS; see 'signoff help levels'
     FAIL  record       23 of 24 items passed, 0 s
             fail power_mw: 130.47, recorded as 230.78 (within 4.62)

  The tile's report lists no layout file among its inputs when the build
  folder is given by an absolute path outside the checkout, so the top's
  run finds no tile run that judged the tile's GDS, and counts no power for
  the eight tiles (230.78 - 130.47 = 100.31 mW, the tiles' 100.3 mW). Every
  other check passed, ``drc`` on 726 of 3,626 windows, with setup +23.4 ps
  and hold +2.2 ps as in run 21.

The second pair reads the same files through ``build/flow22`` inside the
checkout's build folder (hard links to the clone's files):

- ``signoff run signoff/sae_tile.toml --release -D flow=build/flow22`` (10
  jobs, 15 min): ``SIGNOFF PASS sae_tile: 28 passed; not applicable: frozen,
  macros, antenna, rebuilt, levels, faults``. Its figures are run 15's
  (setup +4.7 ps, hold +3.1 ps, bench power 12.701 mW).
- ``signoff run signoff/sae.toml --release -D flow=build/flow22`` (10 jobs,
  44.5 min, beside the last project checks): ``SIGNOFF PASS sae: 30 passed;
  not applicable: frozen, antenna, rebuilt, faults``, ``lock``, ``levels``
  and ``record`` among them. Setup +23.4 ps and hold +2.2 ps (worst
  corner), power 232.08 mW at TT with each tile counted at its own run's
  12.7 mW (recorded 230.78 mW, within 4.62), ``drc`` on 726 of 3,626
  windows.

**Views and project checks.** ``make views`` took 9 min (``VIEWS PASS: 24
files``). The project checks ran two at a time beside the top's release run
(``make -k -j 2 checks``):

=======================  ====================================================
Check                    Run 22 (the same figures as run 21)
=======================  ====================================================
check-xsim               XSIM PASS
check-gating             GATING PASS: 98.4% of 139,855 flops gated, 2.9% SLVT
check-scanshift          SCAN PASS: tile 2 chains, top 10 chains, 0 bits wrong
check-floorplan-figures  FLOORPLAN PASS: tile 58.0%, top 53.7%, channels
                         10.80 um
check-clock              CLOCK FAIL: insertion 810.6 ps, skew 225.4 ps at SS
check-power              POWER FAIL: full 154.906 mW, quarter 73.608 mW
                         (47.5%), idle 22.879 mW (14.8%)
check-timing             TIMING PASS: func setup +8.9 ps and hold +3.0 ps at
                         SS, hold +3.1 ps at FF; shift hold +1.5 ps at FF
check-views              VIEWS TIMING FAIL: SS 11,060 of 11,168 values kinder
                         than flat (worst clock to output max scan_out[8]
                         133.8 ps, hold host_data[250] 86.0 ps); FF 11,066
                         kinder (hold scan_in[8] 46.2 ps)
=======================  ====================================================

The checks took 1 h 57 min, two at a time beside the release runs, and the
views check alone 25 min at SS (8.3 GB) and 27 min at FF (8.9 GB).

**Whole build.** From the start at 08:50 UTC, the tile reached its final
stage in 2 h 59 min. The top's stages, added up from run 22's own times,
take 4 h 1 min after that: 7 h 0 min to both final databases, on a machine
shared with other runs. The views and the project checks, beside the top's
release runs, added 2 h 6 min (views 9 min, then the checks), so the whole
build takes about nine hours. ``make signoff`` runs the top's sign-off, the
views and the checks (four at a time) one after the other; the checks ran
two at a time here because the release runs, at 9 and 10 jobs, took up to
21 GB beside them, and the machine's memory in use peaked at 44.7 GB of 47.

**Not done or not checked.** One uninterrupted ``make signoff`` in a single
session; a quiet-machine figure for the detailed routes at 14 threads; the
cause of the tile rebuild on the resumed ``make signoff``; the cause of the
``rtl`` verdict that changed with load.

**Release runs at ee382e0.** The release runs were made again at ee382e0,
which changes the views and their check and no input of a flow stage, on
the same databases. A first attempt in a checkout under the cache folder
found no locked limits beside it, so its tile run passed with ``lock`` not
applicable (``SIGNOFF PASS sae_tile: 27 passed``), and its top run was
stopped. In a clean checkout beside the main one, with ``build/flow22``
linked in as before:

- ``signoff run signoff/sae_tile.toml --release -D flow=build/flow22`` (8
  jobs, 18 min): ``SIGNOFF PASS sae_tile: 28 passed; not applicable: frozen,
  macros, antenna, rebuilt, levels, faults``, ``lock`` and ``record`` among
  them.
- ``signoff run signoff/sae.toml --release -D flow=build/flow22`` (8 jobs,
  56 min, beside the views' flat sessions): ``SIGNOFF PASS sae: 30 passed;
  not applicable: frozen, antenna, rebuilt, faults``, with setup +23.4 ps,
  hold +2.2 ps, power 232.08 mW at TT and ``drc`` on 726 of 3,626 windows.

The views of 535f643 on run 22 took 40 min (``make -j 2 views``, 30 files)
and ``check-views`` 38 min; it passes at both levels (``runs/``, views
against flat timing).
