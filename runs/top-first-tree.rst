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
