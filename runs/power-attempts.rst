.. _power-attempts:

Quarter-load power: three changes judged at the clock tree
----------------------------------------------------------

The power breakdown (above) left quarter load at 47.5% of full load on run 22
and named three parts that do not scale with load: the feeder's west
register, which takes all four lanes of a beat with one kept lane, the
delay-buffer chains of the clock trees, and the request words that the
burst former sends to the east edge. We built each change through
synthesis, placement and the clock tree and judged it there, with the check's
own flow (``scripts/power.sh``) on the clock-tree databases. With no SPEF in
the folder that ``CHECKS_FLOW`` names, ``clock_views.tcl`` estimates the
wires from placement, and the top reads the routed tile's views of run 22::

   mkdir -p build/pwr_flow/sae_tile
   ln -s $PWD/build/flow22/sae_tile/final_views build/pwr_flow/sae_tile/final_views
   CHECKS_FLOW=build/pwr_flow THREADS=3 scripts/power.sh TILE/cts.odb TOP/cts.odb build/pwr_NAME

Run 22's own clock-tree databases read 152.3 mW at full load, 48.0% at
quarter load and 15.2% at idle, against 154.9 mW, 47.5% and 14.8% extracted
at the end of the same run, so the estimate reads about half a point high on
both ratios. Each change is compared with that baseline.

Feeder lanes
~~~~~~~~~~~~

Each 64-bit lane of the west register now loads on its own keep bit
(``accept && host_keep[i]``), so synthesis gives it four clock gates of 64
flops in place of one of 256. The row and per-tile registers still load all
four lanes, but they copy the west register, whose unkept lanes now hold, so
they toggle less as well. This is why the top saves 3.9 mW at quarter load,
against the 2.1 mW that the breakdown estimated for the west register alone.
Full load rises by 0.2 mW and idle by 0.3 mW (three more gates on the free
clock). The RTL bench, coverage and mutants pass unchanged (26 of 30 and 17
of 20, the same survivors). The top was placed again for this trial at 8
threads, against 14 for run 22, so part of the small changes at full load and
idle is placement.

Delay buffers
~~~~~~~~~~~~~

The tree builder balances branches with chains of its root buffer
(BUFx16f), 48 in each tile and 112 at the top. A probe had put the tile's at
0.56 mW a tile in every load. ``flow/cts.tcl`` now puts each delay buffer
that drives only other delay buffers on BUFx2, so the last buffer of each
chain keeps its size and the branches below it see the same slew. It then
removes a small buffer where every chain end below it is late by more than
half the buffer's delay, and upsizes small buffers a step at a time (BUFx3,
BUFx4, BUFx6f, then the original) where a chain end is still more than 4 ps
late. Two shorter forms were tried first on the tile, on run 22's placement:

=====================================  =========  ================  ============
Tile, after the clock tree (SS)        Spread ps  Latest arrival ps Setup ps
=====================================  =========  ================  ============
Run 22                                 78.5       358.8             +7.7
Every delay buffer on BUFx4            155.0      431.9             -36.9
Chain inside on BUFx4, removals only   94.6       371.5             +10.6
Chain inside on BUFx2, resized back    80.1       356.9             +2.6
=====================================  =========  ================  ============

A BUFx4 stage takes about 30 ps at SS where a BUFx16f stage takes 20 ps, so
the first form ran the ungated registers 73 ps late. With removals alone the
chain ends stayed up to half a stage late (12.7 ps on the register root). The
third form, which this commit keeps, leaves 23 of the tile's 48 delay buffers
on small cells and removes two. At the top it puts 60 of 112 on small cells
and removes six, with the tile pins at the same arrival (482.3 to 520.3 ps)
and setup after repair at -94.3 ps against -85.4 ps.

Request words
~~~~~~~~~~~~~

In the third change each 32-bit word of the burst former's request register
loads only when its mask bit is set, and the top's request port zeroes the
unmasked words of the beat from the mask (``req_last`` picks its half). The
chip's ports carry exactly the beats that they carried before. A probe logged
every beat of the ten RTL bench tests on both versions, and the logs are the
same. RTL toggles on the tiles' ``req_data`` fall by 49% in the quarter-load
test. The tile's request port would then no longer meet its own definition
in the interface document (Tile ports), which gives it the chip's rule of
zeros in unmasked words, and two unit testbenches (``tb/unit``) that compare
the whole word fail on it. The change is kept as ``runs/patches/request-words.patch``
and was not adopted.

Results
~~~~~~~

========================================  ======  =======  =====  ======  =====
Clock-tree stage, estimated (mW)          Full    Quarter  %      Idle    %
========================================  ======  =======  =====  ======  =====
Run 22                                    152.32  73.18    48.0   23.10   15.2
Feeder lanes (top placed again)           152.50  69.19    45.4   23.40   15.3
Delay buffers, tile                       150.94  71.82    47.6   21.74   14.4
Delay buffers, tile and top               149.95  71.03    47.4   21.07   14.0
Request words (both levels placed again)  153.92  72.69    47.2   23.79   15.5
========================================  ======  =======  =====  ======  =====

Adding the feeder's and both delay-buffer savings gives about 150.1 mW,
67.0 mW (44.7%) and 21.4 mW (14.2%). None of the three reaches 40%. The
request words save 1.1 mW in the tiles at quarter load, but the top reads
0.6 mW more there, and full load and idle rise by 1.6 and 0.7 mW (the port's
zeroing, 15 more clock gates in each tile, and both levels placed again). What
is left is the tile's tree above the gates and the merger's unfolded passes
at uniform addresses (the breakdown above), which scale with the work and not
with the registers.

Run 23 builds the feeder lanes and the delay buffers (``make signoff`` on a
clean checkout of a59f6b7). Its own clock-tree databases, measured the same
way, read 150.21 mW at full load, 67.12 mW (44.7%) at quarter load and
21.39 mW (14.2%) at idle, as the sum above. The request words stay out: they change the
tile's interface, gain 0.8 point at quarter load and lose 0.3 point at idle.

Not measured
~~~~~~~~~~~~

* Every figure here is an estimate from placement parasitics on the
  clock-tree databases. Run 23 gives the extracted figures.
* The trials of the feeder lanes and of the request words placed the top
  again at 4 or 8 threads (run 22: 14), so their figures carry the change of
  placement with them. The delay-buffer trial kept run 22's placements.
* Timing was read at the clock-tree stage only.
* The swap runs after the tree's slew pass and does not skip a delay buffer
  that the pass had upsized for a long wire. On run 23's top, three delay
  buffers on small cells give 89.5, 56.2 and 49.4 ps of slew at SS at the
  next buffer's input, where the pass holds 45 ps; none of them drives a
  register or a gate. The tile's worst is 44.1 ps. The swap should leave such
  buffers at their size; this is not changed in a59f6b7, which run 23 builds.
