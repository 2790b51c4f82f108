.. _top-first-tree:

Top, first clock tree
---------------------

The top's clock tree was built for the first time, from a placement that read
the tile's views after the tile's own tree (run 7). Three findings:

* A buffer put ahead of the tree for the top's own registers made the tree
  builder skip the whole ``clk`` net (CTS-0105), and the unbuffered net showed
  9 ns of slew. The tree is now built over tiles and registers together, and
  the top's branches are delayed after it when they lead the tiles.
* Views of the placed tile carry its unbuffered clock net, 601 fF on the
  ``clk`` pin against 22 fF after the tile's tree. The top therefore reads
  views of the tile after its tree (or its final views) from its clock-tree
  stage on.
* Routability-driven placement of the top circled 21 times over an hour on
  M6 congestion above the tiles, which no cell move relieves, and ended with
  more trial overflow (961) than after 5 rounds (704). Placed for timing
  alone, it took 11.5 minutes and ended at 444.

The tree itself is not usable yet. The builder read the tiles' insertion
delay from their views and balanced the tile registers with the top's own,
but everything landed late and the top's own registers spread widely::

   clk latency, SS   tile pins 573 ps, top registers up to 1,155 ps
   skew over top registers   about 540 ps
   clock pin slew, worst corner   474 ps
   after repair   ss setup WNS -382.9 ps, hold WNS +4.9 ps (FF)

The flat limits are 590 ps of insertion and 100 ps of skew, so the tile pins
must see the clock near 270 ps at SS. That needs a top trunk of its own
(placed buffers to the eight tile pins and the register groups) rather than
the builder's balancing, and is the next work at the top.

The first global route of the top at this stage was stopped after eleven of
its hundred overflow rounds (about 90 seconds each) without a result. The
trial route after placement had 444 overflows, 316 of them on M6 above the
tiles along the row edges, where the beat and request buses come down to the
tile pins. No detailed route, GDS or whole sign-off run of the top exists.

The clock path of a late top register in this tree shows the cause of the
late registers: the builder, reading the tiles' insertion delay from their
views, put 14 delay buffers (about 350 ps) ahead of the top's register tree,
which itself adds about 250 ps over ten levels::

   clk (in)                        4.0 ps
   delaybuf_228_clk .. _241_clk   61.4 .. 384.1 ps   (BUFx24, fanout 1)
   clkbuf_regs_0_clk             408.9 ps
   clkbuf_leaf_13_clk_regs       658.5 ps            (register clock pin)

A second tree was built on the same placement with ``-no_insertion_delay``
(run 10, commit b010fc4, not through make, outputs kept apart). The builder then inserted no
balancing buffers, and the path to ``g_sub[0].u_tile/clk`` reads 265 ps at
SS, near the 270 ps that the flat limit needs. The step that delays the
top's own branches afterwards read the tile pins at 665 ps, disagreeing with
that path report, and added seven steps; the top's registers ended at a mean
of 914 ps with hold repaired and setup at -570 ps. Read again in a session of its own, the
arrival query that the step uses returned no value at that tile pin, and
report_clock_latency put the top's own registers at 228 to 674 ps, where the
step's summary had read a mean of 914 ps. So both the step's measurement of the tile
pins and the 450 ps spread of the top's own register tree need fixing before
the tree is judged again.
