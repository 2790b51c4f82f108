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
