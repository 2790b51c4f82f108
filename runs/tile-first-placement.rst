.. _tile-first-placement:

Tile, first synthesis and placement
-----------------------------------

The first synthesis of the full tile gave 64,114 cells and 16,701 flops,
about 2.5 times the planned 26,000 cells. The queues that the plan's estimate
left out account for most of it (see the plan, section Sizes), so the planned
size was corrected to the synthesized one and the outline derived again at
58%: 109.3 x 168.5 um.

::

   cells             64319
   flops             16701
   clock gates       227
   SLVT share        2.5%
   Design area 10792 um^2 61% utilization.
   worst slack max 29.2

Placement met setup with 29 ps to spare. The worst 150 of 300 endpoints are
the merger's rank stage (``u_merger.u_rank.word[*]``), driven from one control
flop with a fanout of about 70 through the leftover-against-word compare and
the 256-bit select. The output compactor's run counter (+37 ps) and the burst
former's line register (+52 ps) come next. Nothing was changed in the RTL for
this run, since the tile met the -50 ps target with margin.
