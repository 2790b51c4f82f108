.. _scan-port-build:

Build with the scan_out buffers at their ports
----------------------------------------------

Run 24 is ``make signoff`` on a fresh clone of 9d39cf8, with the build
folder on the machine's cache disk. 9d39cf8 changes two scripts of the flow
after run 23 (a59f6b7):

* ``flow/stitch.tcl`` places each ``scan_out`` port's buffer at the core's
  edge next to its port, where run 22 had them on the chains' last cells
  (``scan_out[8]`` and ``[9]`` at 666.6 and 486.6 ps of transition at SS);
* ``flow/cts.tcl`` keeps at their size the delay buffers that the clock
  slew pass upsized, on the premise that three such buffers, once small,
  gave run 23's top 89.5, 56.2 and 49.4 ps of slew at SS at the next
  buffer's input. That premise is wrong (below).

A first start of the same command at 05:37 UTC reached the top's global
route and the tile's detailed route; the build machine was then replaced,
which ended it and removed its build folder. Run 24 was started again at
06:39 UTC on the new machine; a local run of ``.ci/run`` on a clean
checkout of 9d39cf8 ran beside it for its first 16 minutes (4 passed, 0
failed). The figures below are from the second start. Its clock-tree stage
repeats the first start's summary to the tenth of a picosecond.

**scan_out at placement.** After the top's clock-tree stage, with placement
parasitics at SS, every ``scan_out`` buffer stands at x = 2.3 um beside its
port (y 134.7 to 238.4 um), its port net is 2.5 to 2.7 um long, and the
ports see 22.7 to 28.7 ps of transition under their 5 fF load. Chains 8 and
9 reach their buffers through the repair's wire buffers.

**The delay-buffer guard changed nothing.** On the top's clock-tree
database, the three slews that the guard was written for come from buffers
that the slew pass never upsized, so the guard keeps none of them and the
stage summary is run 23's:

=====================  ======  ============================================
Input                  SS ps   Driven by
=====================  ======  ============================================
``delaybuf_0_pclk/A``  90.3    the ``pclk`` port itself, over a 125 um net
``delaybuf_4_clk/A``   56.2    ``delaybuf_3_clk`` (BUFx2), 34.3 um away
``delaybuf_31_clk/A``  49.4    ``delaybuf_30_clk`` (BUFx3)
=====================  ======  ============================================

These are inputs of clock buffers, where the specification sets no limit;
its 60 ps bound is at the clock pins of registers at TT, which run 23's
tile and run 21's top meet. The first is the port's own net, which no
swap touches, and the other two are small delay buffers driving the
BUFx24 that ends their chain. The comment in ``flow/cts.tcl`` that states
the premise is therefore wrong; it is not edited here, since the script is
an input of both levels' clock-tree stage, and is to be corrected with the
next change to that stage.

**The top's clock tree, stage by stage.** A probe on the clock-tree database
(placement parasitics, SS, clock wires estimated as M5) walked back from
each tile's clock pin and from the worst register-tree nets. The trunk
reaches the eight tile pins at 486.9 to 527.1 ps through nine stages of
BUFx24:

==============================  =======  =======  =========
Trunk to ``g_sub[2].u_tile``    In, ps   Slew     Net, um
==============================  =======  =======  =========
``clk_trunk_port``              27.9     70.7     94.1
``clk_trunk_t_r1``              90.0     62.0     104.1
``clk_trunk_t_r2``              150.2    61.7     104.0
``clk_trunk_t`` (centre)        199.1    31.5     61.1
``clk_trunk_tn_r1``             244.5    37.5     180.4
``clk_trunk_tn``                310.0    90.8     134.0
``clk_trunk_tns`` (row)         389.9    96.6     179.9
``clk_trunk_tnsp0`` (pin)       474.4    106.2    262.7
tile clock pin                  527.1    28.0     2.4
==============================  =======  =======  =========

A 104 um segment costs about 60 ps. At the kit's M5 resistance of 19.3
ohm per um such a wire has about 2 kilohm, which with its own 18 fF gives
about 18 ps of RC delay before the far pin's load, and a BUFx24 stage at SS
adds 32 to 46 ps at that load (the kit's Liberty). The row nets carry two
children each, and the last net, from the row buffer to both pin buffers of
a row, is 262 um long with 102.8 to 106.2 ps of slew at the pin buffers.
M7 is 3.8% used after the top's global route and has 65% of M5's
resistance per um; the trunk stays on the clock's layers M4 to M7 with no
rule of its own, as the router chooses.

The top's register tree goes through its delay chain to
``clkbuf_0_clk_regs`` at 287.7 ps and six BUFx12 stages of the builder's
tree (about 35 ps each) to about 500 ps; from there the leaf nets that the
split pass and the repair's wire buffers leave are long:

==============================  =======  =======  =========  ======
Load                            In, ps   Slew     Net, um    Pins
==============================  =======  =======  =========  ======
``clkcopy_0/A``                 824.4    508.4    356.5      4
``clkbuf_leaf_7_clk_regs/A``    702.7    306.9    264.3      8
``clkcopy_1/A``                 n/a      317.5    264.3      8
``wire53092/A``                 n/a      315.9    356.5      4
``clkbuf_0_pclk/A``             n/a      126.5    129.1      2
==============================  =======  =======  =========  ======

The builder's own net repair (``-repair_clock_nets``) put 42 wire
buffers on 9 long nets; the split pass then cut 3 slow leaf nets and placed
each copy (``clkcopy_0`` to ``_2``) at the centre of the far half of its
loads, on the same input net as the buffer that it copies. That input net
is what grows: ``clkcopy_0`` stands at the end of a 356.5 um net, and no
clock-net repair runs after the split pass, the tile trunk and the
request-port trunk.
The stage's summary puts the top's registers at 218.0 to 885.5 ps (mean
760.2) at SS after repair. These figures are the lead for the next attempt
at the flat clock budget (``signoff/pending``, clock/flat): the trunk's
wires on M6 and M7 with a wider rule, pin stubs of their own, and a
clock-net repair after the last edit of the register tree. None of it is
built in run 24.

**Tile.** The tile's placement started beside the local CI run, and its
detailed route took 2 h 27 min at 10 threads beside the top's placement,
clock tree and global route (26.9 GB), against about 1 h 20 min in run 23;
its first pass took 27.0 min against 14.9 min. The machine is a new one of
the same kind, and its stages run slower throughout. The routed tile
repeats run 23's figures: the final stage reads, extracted, setup +12.7 ps
and hold +21.3 ps at SS, hold +4.1 ps at FF, 305.1 ps mean clock arrival
with 77.3 ps of spread at SS, and 45.4 ps of clock-pin slew at TT; its ECO
stage made no swap. The final stage was done at 09:55 UTC, 3 h 16 min after
the start.

**Top.** The top's placement, clock tree and global route ran at 4 threads
beside the tile's route (the global route 1 h 3 min, 5.5 GB). The clock-tree
summary repeats the first start's; the global route ends with no overflow
at -108.7 ps of setup at SS and +1.9 ps of hold at FF after repair (run 23:
-100.0 and -5.4 ps; the placement differs by the ``scan_out`` buffers).

**Deviation from the recipe.** On this machine the recipe's order (tile
sign-off alone, then the top's detailed route, ECO and final stage) would
have put the top's sign-off past the working session. The recipe's make was
therefore held (SIGSTOP) at about 08:45, once its tile and top stages were
running, and the remaining steps were run by hand in the same clone:
``make route-top THREADS=14`` at 09:44, when the tile's route had ended
(the tile's ECO and final stage ran beside it), and
``signoff run signoff/sae_tile.toml --record -D flow=build/flow --out
build/signoff/sae_tile -j 4`` at 11:16, beside the top's detailed route. A
first try at 11:01 with ``--release`` and ``--record`` together ended at
once with ``SIGNOFF ERROR``, since the command writes the record only in a
run of its own; the release run is to follow the recorded one. Run 24 is thus not one ``make signoff`` from start to end.

Trials on run 24's clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three sessions beside the build, each on a copy of the top's databases of
run 24 with 2 or 4 threads, judged two changes for the next build (the
last of them ran beside the top's detailed route for about 40 min, 18
threads on 15 cores):

* the builder's net repair (``repair_clock_nets``) again after the split
  pass, in the top's whole clock-tree stage from run 24's placement;
* the top's clock nets on M6 and M7 instead of M4 to M7, in a global route
  of the flow's settings followed by the arrivals on global-route
  parasitics at SS.

=================================  ===========  ===========  ===========
Global route, SS                   Run 24 tree  Clock M6-M7  Both
=================================  ===========  ===========  ===========
Tile clock pins, ps                535.6-589.9  480.2-527.0  478.3-512.3
Top registers, median and max, ps  860.9, 985.4 812.1, 854.2 810.7, 888.9
Setup WNS before repair, ps        -233.5       -183.1       -98.3
Hold WNS before repair, ps         -9.3         +3.6         +9.4
``clkcopy_0/A`` slew, ps           209.9        307.4        104.5
Overflow                           0            0            0
=================================  ===========  ===========  ===========

The first column repeats the build's own first global route (-233.5 ps,
-9.3 ps). After the clock-tree stage's own repair, the repair after the split
pass gives the worst clock-pin slew 106.1 ps against 131.6 ps (worst
corner), setup -126.4 ps against -177.7 ps at SS and hold +14.3 ps against
-48.5 ps at FF, with 3 buffers on 2 long nets and the same trunk.
Neither change brings the trunk near the plan's budget: the tile pins
still arrive about 480 to 510 ps after the port, through nine stages. Both
are adopted for the next build (``flow/backend_sae.tcl``); the trunk's stage
count is the part of the flat clock budget that they leave open.
