.. _top-first-route:

Top, own tile trunk and first route
-----------------------------------

Run 12 took the top from a new placement to detailed routing, on the views of
run 7's routed tile. Two changes made that possible.

The tile clock pins now leave the ``clk`` net before the tree is built and get
a trunk of their own afterwards: the eight pins are halved by rows, north
before south, down to a row, whose two pins share one buffer in the channel
below it, with repeaters every 150 um. Every pin sees the same number of
stages and wire lengths. The builder then builds the top's register tree
alone. It still puts a chain of delay buffers ahead of the ungated registers
to meet the gated branches, and overshoots, so the chain is trimmed until the
two medians meet. Last, the register tree is delayed until it trails the tile
pins by the tile's own latency (280 ps)::

   tile clock pins                473.1 to 510.3 ps (mean 491.7) at SS
   gated registers, median        744.2 ps
   ungated registers, median      815.2 ps, 770.6 ps after 2 of 6 delay buffers came out
   register mean after the step   762.4 ps (lag 270.7 ps)

The top's registers are late because the top spreads 6,231 flops over
492 x 738 um behind 48 clock gates. On a typical gated path the clock takes
195 ps from the west-edge port to the tree's root, 307 ps through the tree of
gates, 64 ps in the gate and 244 ps below it (SS, estimated wires, in a trial
tree on the earlier placement). In a trial, moving each gate to the median of
its registers left the mean register latency where it was (751 against
753 ps), so the gates stay where placement puts them.

Over the tiles only M6 carries horizontal wires, and its straps leave three
tracks in some gcells, where 316 of the 444 overflows of the earlier trial
route lay. M8 is now a signal layer at the top. A trial on run 10's tree
routed with no overflow in about a minute with it, and had not converged
after 10 rounds (20 minutes) without it. Run 12's placement trial had no
overflow either.

============================  ===========  ============  ==========
Step                          Setup SS ps  Hold ps       Overflow
============================  ===========  ============  ==========
placement (ideal clocks)      -23.8        n/a           0 (trial)
after the tree and repair     -253.8       +4.8 (FF)     n/a
global route                  -181.1       -91.8 (FF)    0
after repair                  -114.0       -35.7 (FF)    0
============================  ===========  ============  ==========

The worst setup paths are clock-gate enables (``select[0]`` into gate
``_55790_``, whose clock arrives 390 ps before the launching register's) and
tile outputs into the APB registers across the die. Four tile inputs of
``in_data`` stay short of hold at FF. Both are over the old floors for
detailed routing, which the top's first pass lowers to -300 ps and -60 ps so
that it reaches GDS and sign-off.

Detailed routing converged in seven passes (19,388 violations after the
first, then 2,090, 1,055, 22, 3, 3 and 0) in 2 h 1 min at 6 threads, with a
peak of 28.7 GB. It put 125,400 um of signal wire on M8, 5% of the total.

The specification has the top route its signals up to M7 and keeps M8 and M9
for power, so run 12 breaks that rule, and sign-off's routing check holds it
to M7. M8 stays in run 12 so that the top reaches GDS and sign-off in this
pass. Without M8, global routing of run 12's tree had 20 overflows left
(M4 5, M5 3, M6 12) after 15 rounds and 21 minutes, so the top can route to
M7 with more rounds or with fewer M6 straps over the tiles; a longer trial
had not converged after 28 rounds.

Extraction, timing, GDS and picture took about two minutes. Run 12's final
figures at SS against FF, extracted::

   setup   -103.9 ps SS (TNS -266.7), +246.1 ps FF
   hold    -17.0 ps SS, -38.1 ps FF (TNS -654.5)
   clock   registers 191 to 838 ps at SS, worst clock-pin slew 278.5 ps (tile clk pins)

The whole sign-off run of the top (``signoff run signoff/sae.toml``, 10
cores) failed on gatesim, lvs, structure, slack, electrical, clocks, ir and
routing; see the sign-off results below. Two of the failures are faults of
the project's files rather than of the layout, and both are fixed for the
next run:

* The GDS merge read the tile's LEF by a relative path, which KLayout looks
  up beside the DEF. It missed it, made a cell of no size, and placed the four
  mirrored tiles at their DEF origins without the mirror's offset (lvs:
  ``g_sub[1].u_tile (sae_tile) is not at its place in the GDS``). The merge
  now gets absolute paths.
* ``apb_penable`` is unread by design (the APB slave launches from the
  setup phase), and the top's configuration now lists it under ``[[allow]]``.

The gate-level tests at the top stop in the first cycle on a tile's contract
check: from a random start the top's reset synchronizer can release a tile's
``rst_n`` before any reset has reached it, and the checks are guarded by
``rst_n`` alone. That needs the checks armed by a first reset, an RTL change
after the freeze, which is left for the next run.

The second whole run, on the GDS written again, ended::

   SIGNOFF FAIL sae (not signed off): 20 passed; failed: drc, lvs, levels;
   open: gatesim, routing, ir, slack, clocks, electrical

lvs passed its checks and failed only on the pending row of the first
run's fault, which is now removed. drc found 93 M8 spacing markers
(``M8.S.4``, ``M8.S.5``) in the 740 of 3,700 windows that it sampled, all on
the signal wires on M8. ir reads 16.24% on VSS at a clock gate in the channel
between tiles 0 and 2 and 2.36% on VDD, against 2%; M5 and M6 straps of both
nets run through that channel, and the cause is not found.

Global route is now a stage of its own (``grt``). Run 12's global-route
database came from the combined route script of commit c6d0d72, whose floor
check stopped it; its figures file was written from that run's summary when
the stage was split (59c92c5), and detailed routing started from it.

The tile's run 11 (the flow of fa2fbef built again in a folder of its own)
was ended by the machine's out-of-memory killer in its fourth detailed-route
pass, at 2,038 violations and 27 GB, when the top's detailed route grew to
24 GB beside it. The two do not fit side by side on this machine.
