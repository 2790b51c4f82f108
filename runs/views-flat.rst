.. _views-flat:

The top's Liberty views against flat timing
-------------------------------------------

An integration team times the block through ``sae_ss.lib`` and
``sae_ff.lib``, so every port arc of those views should be no kinder than the
flat design. ``make check-views`` now compares them. It times the top with
its eight tiles expanded from the tile's netlist and extraction (the same
loading as ``make check-timing``, with ``read_spef -reduce`` to stay near
8 GB), counts every figure from the ``clk`` port edge, and reads setup and
hold as ``write_timing_model`` forms them: data arrival against capture
latency plus the register's check. Clock-to-output is read at the SDC's
output load. The tolerance is 1 ps, for the views' five decimals and the
interpolation between their 5.76 fF and 11.52 fF load points.

**Method on the tile.** With the tile timed flat under the views' own
conditions (no derates, no clock driver), all 1,044 setup and hold values and
the four clock-tree values of run 15's ``sae_tile_ss.lib`` agree within
0.19 ps (``in_data[5]`` hold 162.538 ps both ways). The tile's maximum
clock-to-output is up to 24.6 ps earlier in the view than flat even there
(``fill_en``: 493.8 ps against 518.3 ps) on 72 outputs.

**Run 21 at SS** (run 15's tile, views of ``make views``)::

   ss: 2794 pins, 3123 arcs, 11168 values compared with flat, 11060 kinder than flat by more than 1.0 ps, 1 other failures
   ss:   clock to output max: 4922 kinder, worst scan_out[8] clock to output max rise from clk, view 1026.7 ps, flat 1160.4 ps (133.8 ps)
   ss:   clock to output min: 4914 kinder, worst req1_valid clock to output min rise from clk, view 913.9 ps, flat 831.2 ps (82.7 ps)
   ss:   clock tree max: 4 kinder, worst clk clock tree max rise from clk, view 470.0 ps, flat 885.5 ps (415.5 ps)
   ss:   hold: 654 kinder, worst host_data[250] hold fall from clk, view 419.4 ps, flat 505.4 ps (86.0 ps)
   ss:   setup: 564 kinder, worst scan_in[0] setup fall from clk, view -181.6 ps, flat -60.2 ps (121.4 ps)
   ss:   port apb_penable has no arc (no flat path either)
   VIEWS TIMING FAIL

**Run 21 at FF** (42 min, 9.3 GB)::

   ff: 2794 pins, 3123 arcs, 11168 values compared with flat, 11066 kinder than flat by more than 1.0 ps, 1 other failures
   ff:   clock to output max: 4922 kinder, worst scan_out[8] clock to output max rise from clk, view 737.9 ps, flat 810.3 ps (72.4 ps)
   ff:   clock to output min: 4916 kinder, worst req3_addr[27] clock to output min rise from clk, view 546.9 ps, flat 497.5 ps (49.4 ps)
   ff:   clock tree max: 4 kinder, worst clk clock tree max fall from clk, view 369.5 ps, flat 661.3 ps (291.8 ps)
   ff:   hold: 653 kinder, worst scan_in[8] hold fall from clk, view 269.2 ps, flat 315.4 ps (46.2 ps)
   ff:   setup: 569 kinder, worst scan_in[0] setup fall from clk, view -132.4 ps, flat -36.1 ps (96.4 ps)
   VIEWS TIMING FAIL

**Causes.** Splitting the flat figures into their parts gives:

* ``write_timing_model`` leaves the SDC's 5% OCV derates out. They are
  57.5 ps of the 86.0 ps on ``host_data[250]`` hold, and 43.8 ps on average
  over the 630 hold arcs of the top's own inputs.
* The views are written without the clock port's driving cell (commit
  34ad42e), because the model added its delay to every arc. OpenSTA here adds
  no delay for it at the port, but its slew still makes the clock reach each
  register later, worth about 28 ps on hold and 27 ps on setup (measured on
  the tile; inferred at the top, whose run without derates and driver could
  not get the memory).
* Each output has one clock-to-output table, built from late arrivals, which
  the timer also uses for the early case.
* ``max_clock_tree_path`` stops at the tile clock pins (470.0 ps), below
  the view's own minimum (573.0 ps); flat, the latest sink is at 885.5 ps.
* Scan arcs through the tiles add up to 57 ps from the tile's own view.

``apb_penable`` drives nothing (the APB block does not use it), so neither
the view nor flat timing has an arc for it; the check counts a port with no
arc as a failure.

**Negative test.** ``make check-views-negative`` takes two copies of the
fast view, one with the hold of ``host_valid`` 50 ps lower and one with the
clock-to-output of ``req0_valid`` 50 ps earlier, and compares them with run
21's flat figures at FF::

   host_valid hold_rise_from_clk: kinder by 39.464 ps as built, 89.464 ps with the change
   req0_valid clock_to_output_max_rise_from_clk: kinder by 38.096 ps as built, 88.096 ps with the change
   VIEWS NEGATIVE PASS: a lower hold and an earlier clock to output were both refused

The same two changes at SS, by direct calls, fail with 123.1 ps and 123.4 ps
against 73.1 ps and 73.4 ps as built. A group carrying arcs that the parser
does not read, an unknown ``timing_type`` and an unreadable token each fail
it too (tile view).

**Not done.** The fix: arcs raised to the flat figures, or views written
with the derates and the clock driver, or an early view. The TT view,
transition tables, and loads other than the SDC's were not compared. The
reduced SPEF was compared with the views on the tile only. The SS session
took 37 min 51 s and 8.3 GB.

Views moved to flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` now writes each level's model with ``write_timing_model``, one
corner per session, into ``logs/LEVEL/model/``, and then times the delivered
netlists and SPEF of that level flat at the same corner (``views_flat.tcl``,
the check's own session, with the SDC's derates). ``views_from_flat.py``
moves every port table of the model by the difference between the flat
figure and the table's value where the timer reads it, and writes two files
per level and corner:

=========================  ==================================================
File                       Clock to output and output transition
=========================  ==================================================
``LEVEL_C.lib``            latest, for late (max) analysis
``LEVEL_C_early.lib``      earliest, for early (min) analysis
=========================  ==================================================

Both files carry the same setup and hold arcs and the flat clock-tree
paths. The script reads each file back and refuses it if a moved table
misses its figure by more than 0.1 ps, or if a table has no flat figure.
The flow's own tile views, which the top's build and sign-off read, are the
model as written.

A first version (ee382e0) counted every figure from the clock port with the
SDC's driving cell on it, read each clock-to-output table at the SDC's load
alone and left the transition tables as the model wrote them. An OpenSTA
probe of the views in a chip wrapper (``views_chip.tcl``: a register on
every port of ``sae``, timed through the views as max and min libraries and
then flat) found three faults in it, each hidden from ``check-views``
because the check read the files the same way:

* OpenSTA puts the driving cell's delay on the wire from the clock port,
  so the flat figures held the SDC's clock buffer (17 to 24 ps at SS), and a
  chip that drives ``clk`` with its own buffer counted a buffer twice. Every
  output hold and most input setups read kinder through the views, by up to
  85.1 ps at SS (``scan_out[8]``).
* OpenSTA adds an output pin's own capacitance to the load before it reads
  a table (42.9 fF on ``scan_out[8]``, 19.3 fF on ``apb_prdata``), so the
  tables were not read where they had been moved.
* The model's output transitions are those of the driver inside the block,
  not of the port after its wire (106 ps against 648 ps on ``scan_out[8]``).

Since then the model session also writes the slew that the SDC's clock
driver gives at each clock port (``clock_slews_C.txt``; at SS 58.1 ps rise
on the top's ``clk`` and 63.6 ps on the tile's). The flat sessions drive the
clock ports with those slews and no driving cell, so a chip's clock buffer
adds its own delay at the pin. Tables are read and moved at the SDC's load
plus the pin's capacitance, and the transition tables are moved to the flat
slews at the port (latest in the late file, earliest in the early one).

On run 22 (``make -j 2 views VIEWS_FROM=build/flow22``, 4 threads a
session, 40 min, 30 files) the top's flat sessions took 17 to 18 min and 8.6
to 9.3 GB each, and the tile's 2 min and 1.1 GB. Mean and largest moves:

=========  ======  ===========  ===========  ==========================
Level      Corner  Mean, late   Mean, early  Largest
=========  ======  ===========  ===========  ==========================
sae        SS      27.4 ps      33.1 ps      543.8 ps
sae        TT      20.7 ps      26.0 ps      560.3 ps
sae        FF      16.7 ps      22.0 ps      569.2 ps
sae_tile   SS      17.2 ps      35.2 ps      153.7 ps
sae_tile   TT      13.1 ps      26.5 ps      157.9 ps
sae_tile   FF      10.8 ps      21.4 ps      159.4 ps
=========  ======  ===========  ===========  ==========================

The largest moves are transitions of ``scan_out[8]``. A few arcs of the top
at SS, read as the timer reads them:

==================================  =========  ==========  ==========
Arc                                 Model      Late file   Early file
==================================  =========  ==========  ==========
``host_data[250]`` hold, fall       419.4 ps   487.5 ps    487.5 ps
``scan_in[0]`` setup, fall          -181.6 ps  -44.9 ps    -44.9 ps
``req1_valid`` clock to output      917.5 ps   916.8 ps    815.9 ps
``scan_out[8]`` clock to output     1083.1 ps  1142.5 ps   1008.7 ps
``scan_out[8]`` transition, rise    146.2 ps   666.6 ps    666.6 ps
``clk`` latest clock-tree path      470.0 ps   867.6 ps    867.6 ps
==================================  =========  ==========  ==========

``check-views`` reads the late file for every figure but the earliest clock
to output and transition, and the early file for every figure but the
latest. It compares both levels at SS and FF, with the clock slews that the
views were made with, and counts a transition that differs from flat by
more than 1 ps either way. A port that has neither an arc nor a flat path
is a note rather than a failure (``apb_penable``).

On run 22 with the views of ``make views`` above (``make check-views
check-views-negative CHECKS_FLOW=build/flow22 HANDOFF_VIEWS=build/views24``,
38 min; the top's sessions 16 to 17 min and 8.2 to 8.8 GB, the tile's 2 min
and 1.0 GB)::

   ss: 5588 pins, 6246 arcs, 22336 values compared with flat, 0 kinder than flat by more than 1.0 ps, 0 other failures
   tile_ss: 2748 pins, 3790 arcs, 10976 values compared with flat, 0 kinder than flat by more than 1.0 ps, 0 other failures
   ff: 5588 pins, 6246 arcs, 22336 values compared with flat, 0 kinder than flat by more than 1.0 ps, 0 other failures
   tile_ff: 2748 pins, 3790 arcs, 10976 values compared with flat, 0 kinder than flat by more than 1.0 ps, 0 other failures
   VIEWS TIMING PASS
   late host_valid hold_rise_from_clk: kinder by 0.000 ps as built, 50.000 ps with the change
   late req0_valid clock_to_output_max_rise_from_clk: kinder by -0.000 ps as built, 50.000 ps with the change
   early req0_valid early_clock_to_output_min_rise_from_clk: kinder by 0.000 ps as built, 50.000 ps with the change
   VIEWS NEGATIVE PASS: a lower hold, an earlier late clock to output and a later early one were all refused

The check's flat sessions read netlists written from the final databases,
and the views' sessions the delivered netlists, under the same clock slews.
Their figures agree, so the check confirms the files as written, but it is
the same timer on the same parasitics and cannot find a fault that both
sessions share. The probe below is the test of the views in use.

**Probe in a chip wrapper.** ``views_chip.tcl`` builds a wrapper with one
``sae`` and a ``DFFHQNx1`` on each of its 2,789 data ports, drives the
``sae`` clock pins with the SDC's ``BUFx4``, and times it twice at one
corner: through the late and early files as OpenSTA's max and min
libraries, with the SDC's derates on the wrapper's cells and 1.0 on
``sae``, and flat with the block's netlists and SPEF joined at the tile and
``sae`` pins. It compares the worst setup and hold slack of every port and
fails where the views read more than 1 ps more slack. Its chip registers
hang on clock ports of their own, and ``scan_en`` is held low, as the
functional SDC holds it in sign-off. It fails as it should on a copy of the
early file with one clock-to-output table 50 ps later, and on a flat table
with one line missing. Results (``CORNERS=ss VIEWS=build/views24``, 8 min,
7.4 GB)::

   views of ee382e0 (build/views22):
   ss sdc: 5574 compared, 2787 optimistic by more than 1 ps, 0 on one side only; worst scan_out[8] hold views 1062.138 ps flat 977.011 ps (85.127 ps)
   VIEWS CHIP FAIL
   views above (build/views24):
   ss sdc: 5574 compared, 2785 optimistic by more than 1 ps, 0 on one side only; worst scan_in[7] hold views -230.173 ps flat -276.095 ps (45.922 ps)
   VIEWS CHIP FAIL

With the faults of ee382e0 fixed, the 2,461 output holds read 6.8 ps kinder
through the views on average and 313 input setups 8.2 ps (9.3 ps at most),
and every output setup reads about 6.4 ps safer. This is one offset of the
clock at the ``sae`` pin: the chip's ``BUFx4`` drives the pin's 15.7 fF as
one lumped load through the views (24.3 ps), while flat the block's clock
net shields part of it. The remaining eleven are input holds: ``scan_in[0]``
to ``scan_in[7]`` by 25 to 46 ps and three ``host_keep`` bits by about 3 ps.
The ``scan_in`` bits are captured in the tiles, and the probe's flat session
joins 25.5 fF of wire on each tile's clock net where ``views_flat.tcl``
joins 12.9 fF, so either session may be wrong there; it is not explained.
At FF (``CORNERS=ff``, 7 min, 8.4 GB) the same pattern is smaller::

   ff sdc: 5574 compared, 2784 optimistic by more than 1 ps, 0 on one side only; worst scan_in[7] hold views -194.650 ps flat -233.220 ps (38.570 ps)
   VIEWS CHIP FAIL

Output hold reads 4.9 ps kinder on every output and input setup 4.3 ps on
average. The probe stays a listed failure: the views are exact against
flat timing at the block's pins, but a chip that times the block through
them should keep about 10 ps of hold margin on its outputs at SS. Folding
the lumped clock pin into the views (the SDC buffer's delay into the pin's
capacitance, less its delay into the real clock net) was not done. The
probe covers the functional mode only, not the clock-tree arcs, and the
output loads of the SDC and of a bare register.

**Found on the way.** ``scan_out[8]`` and ``scan_out[9]`` reach their ports
with a transition of 666.6 ps and 486.6 ps at SS under the SDC's 5 fF load,
over the specification's 320 ps for data pins. The sign-off slew check
passes on run 22 (worst 318.1 ps) and does not count the ports. Both are
scan outputs, timed in shift at 200 MHz.

**Limits of the views.** A table is exact at the SDC's load of its output
(10 fF, 5 fF on ``scan_out`` and the APB and host outputs) and keeps the
model's slope elsewhere, which leaves out the derate on the load-dependent
part. The setup and hold arcs are scalars, so they hold for the input
slews that the SDC's driving cells give, and their drive delay into the
port (about 1 ps on a data input) is counted in them. No table is indexed
by the clock pin's slew: the views hold for the slews above.
