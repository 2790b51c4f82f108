# Urtite-SAE

Urtite-SAE is the scatter-add sort-and-reduce engine of a CXL memory-expansion
buffer. The host streams 32-bit word addresses with 32-bit addends, four per
cycle. Eight tiles, one per DDR5 subchannel, sort each batch of 256 records,
sum the addends of equal addresses and send one read-add-write request per
64-byte line to their subchannel's controller. The block is hardened on ASAP7
for 1.0 GHz at SS (0.63 V, 100 C) as two levels: the tile `sae_tile`, placed
eight times, and the top `sae` with the feeder, 24 run buffers
(`fakeram7_64x256`), the request ports and the APB registers.

![Top level after routing (run 27, signals on M7 and below): four rows of two tiles with three SRAM columns each](doc/images/sae_final.png)

Release 1.0 passes sign-off at both levels. Run 22, `make signoff` on a clean checkout of
c5c519f, repeats run 15's tile and run 21's top byte for byte in their final
netlists, and its release runs end SIGNOFF PASS at both levels (tile 28
checks, top 30 checks). The project's own checks still fail on the
flat clock budget and the quarter-load power ratio (see the tables below);
flat timing passes, and since 535f643 the Liberty views carry flat
timing and pass their check. Release 1.0 gives run 22's figures with these
two items open (Release 1.0, below).

Since a59f6b7 the feeder's west register loads each lane on its own keep
bit, the clock trees build their delay chains from small buffers, and
`make signoff` routes the tile while the top is placed. Judged at the
clock-tree stage, the first two take quarter load from 48.0% to about 44.7%
of full load and idle from 15.2% to about 14.2% (`runs/`, quarter-load power).
Since 79716c6 the top's clock nets route on M6 and M7 and its clock-tree
stage repairs clock nets again after the split pass. Since 659c941 the APB
crossing refuses an access set up while `rst_n` is low also where the access
arrives as the APB side leaves its own reset, which Release 1.0 performs
(Known weaknesses, below).

Run 25 is `make signoff` on a clean checkout of 53b8e57, which has all of
these (`runs/`, build with the APB reset-tail mend). Its tile ends SIGNOFF
PASS (27 checks passed; setup +12.7 ps, hold +4.1 ps, 12.51 mW). Its top
routes to 0 violations but failed sign-off on port skew at `clk` (129.9 ps
at SS, where the host keep registers stayed on the ungated branch while the
host data registers moved behind the lane clock gates) and on three data
pins at 320.2 to 333.4 ps of slew.

Run 26 reruns the top's ECO and final stages on run 25's routed top with
8e29e82, whose routing ECO delays the clocks of early port registers and
whose swaps keep the slew limit (`runs/`, top ECO for port skew and slew).
The tile's ECO stage wrote the same database as run 25's, so run 25's tile
sign-off stands for it. The top's sign-off (`signoff run signoff/sae.toml
-D flow=build/flow -j 10` at 50924de) ends SIGNOFF PASS (30 checks passed): setup +7.1 ps
at SS, hold +1.9 ps at FF, port skew 42.3 ps at SS, worst data-pin slew
316.0 ps, 229.6 mW at TT. So both levels of a59f6b7 and later, with the RTL
mend of 659c941, pass sign-off: the tile in run 25 and the top in run 26.
These are not one `make signoff` from a clean checkout, since run 26 reuses
run 25's databases up to the top's detailed route, whose inputs did not
change after 53b8e57; a whole `make signoff` of 8e29e82 or later has not run.
`make views` on runs 25 and 26 passes (30 files), and of `make checks` on them
`check-xsim`, `check-gating`, `check-scanshift`, `check-floorplan-figures` and
`check-views` pass, while `check-clock` (754.4 ps flat), `check-power` (quarter
load 44.2%) and `check-timing` (hold at FF -3.2 ps on request-port outputs)
fail; the last was mended in run 27.

Run 27 reruns the top's ECO and final stages on the same routed top with
64cb291, whose ECO stage also holds the port budgets against the flat
reference, the tiles' flops included (`runs/`, top ECO against the flat port
reference). The tile's ECO stage again wrote the same database, so run 25's
tile sign-off stands. The routing ECO added 508 hold buffers on outputs. The
top's sign-off (`signoff run signoff/sae.toml -D flow=build/flow -j 10` at
64cb291) ends SIGNOFF PASS (30 checks passed): setup +7.2 ps at SS, hold
+3.2, +6.4 and +2.0 ps at SS, TT and FF, port skew 42.4 ps at SS, worst
data-pin slew 316.0 ps, 229.6 mW at TT. `make check-timing` now passes with
hold +5.4 ps at FF, where run 26 read -3.2 ps. Run 27 is not one `make
signoff` from a clean checkout either; a whole `make signoff` of 8e29e82 or
later has not run. On run 27, `check-xsim`, `check-gating`, `check-scanshift`,
`check-floorplan-figures` and `check-timing` pass and `check-clock` fails as
before (754.4 ps), as does `check-power` (quarter load 44.2%, as on run 26).
`make views` passes on run 27 (30 files); `check-views` was still running on
it when this README was written, and its row gives run 26. Every figure below that names no later run is run 22's, from c5c519f.

## Targets and results

Run 22 (`runs/`, build from a clean checkout) rebuilt both levels from
commit c5c519f: its tile's final netlist and views are those of run 15, and
its top's final netlist and final summary are those of run 21. Its release
runs (`signoff run --release` at 2fa5d35, and again at ee382e0, on run 22's
databases) pass at both levels, and its project checks repeat run 21's. The
table gives the figures of runs 15 and 21 as recorded there, which run 22 repeats; where a
figure was measured on run 22 itself, the row says so. Bench and mutant
figures come from the landing run of the commit that carries this README.
The runs are described in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, tile | met | +4.7 ps, extracted (TT +264 ps, FF +393 ps) | run 15, sign-off | met |
| Hold at SS and FF, tile | met | +3.1 ps (FF) after six RVT swaps of the ECO stage, +19.3 ps (SS) | run 15, sign-off | met |
| Setup at SS with 5% OCV, top | met | +7.2 ps at SS (TT +47.0 ps, FF +252.4 ps); run 21 +23.4 ps | run 27, sign-off | met |
| Hold, top | met | +3.2 ps (SS), +6.4 ps (TT), +2.0 ps (FF); flat +9.5 ps (SS) and +5.4 ps (FF) (`make check-timing`) | run 27, sign-off and flat check | met |
| Clock insertion delay, flat | at most 590 ps, skew 100 ps | 754.4 ps and 227.0 ps flat at SS (`make check-clock`, run 25 tile in run 27 top, both extracted; run 26 754.4 and 227.1 ps; run 22 810.6 and 225.4 ps; three clock structures tried, `signoff/pending`) | runs 25 and 27 | open |
| Clock slew | 60 ps at the clock pins (typical) | tile 41.5 ps (run 15); top 46.3 ps (run 21) | runs 15 and 21, sign-off | met |
| Port skew | 50 ps from the mean arrival | tile 37.4 ps (run 15); top 42.4 ps at SS, 26.6 ps at FF (run 27) | sign-off | met |
| Slew of data pins | 320 ps | tile passes (run 15); top passes, worst 316.0 ps at SS (run 27) | sign-off | met |
| Port buffers | every port buffered | tile passes (run 15); top passes (run 21, a buffer ahead of each `scan_out`) | sign-off | met |
| Routing layers, top | signals up to M7 | no signal wire above M7 | runs 14 to 21, sign-off | met |
| DRC and LVS | clean | tile clean (run 15, deck on 38 of 187 windows); top clean (run 21, deck on 726 of 3,626 windows); LVS passes at both | runs 15 and 21, sign-off | met on the windows checked |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.21% (run 15); top 1.48% on VSS and on VDD (run 21; run 17 1.85% and 2.17%) | runs 15 and 21, sign-off | met |
| RTL against the final netlist | proved | passes at both levels | runs 15 and 21, sign-off | met |
| Gate-level simulation | passes | tile passes (run 15, and on the bench of cbd8205); top passes its 20 items (run 21) | sign-off | met |
| Outline | tile 18,420 um2, top 363,810 um2 (goals) | tile 18,414 um2 (run 15); top 357,450 um2 (run 21) | sign-off | met |
| SLVT share | at most 32% | 2.9% over both levels (629,732 cells) | `make check-gating`, run 15 tile and run 21 top | met |
| Flops behind clock gates | at least 90% | 98.4% over both levels (139,855 flops) | `make check-gating`, runs 15 and 21 | met |
| Idle power | at most 15% of full load | 13.7% of 152.3 mW (20.9 mW); run 22 14.8% | `make check-power`, run 25 tile and run 27 top, extracted (run 26 the same) | met |
| Quarter-load power | at most 40% of full load | 44.2% (67.3 mW); run 22 47.5%, before the two changes of a59f6b7 (`runs/`, quarter-load power) | same | open |
| `batch_cycles` | at most 480 | 475 | bench, workload | met |
| `records_per_kcycle` | at least 4,000 | 4,000 | bench, workload | met |
| Coverage, lines and branches | at least 90% | 98.9% and 98.7% at the tile (run 15) | sign-off, landing run | met |
| Mutants | 26 of 30 and 14 of 20 | tile 29 of 30 and 16 of 20; top 26 of 30 and 17 of 20 (sign-off 1.6d, default draw; `runs/`, mutant survivors) | sign-off, landing run | met |
| Row channels | at most 12 um | 10.80 um each | floorplan check, runs 12 and 14 | met |
| Cells | about 225,000 planned | 551,070 at synthesis (tile 64,696) | synthesis | planned size corrected in the plan |

The power figures come from `make check-power` on the final netlists and
their extracted parasitics of run 15's tile and run 21's top, with the bench's
activity. The breakdown by unit and class (`runs/`, power by unit, runs 7 and
12) puts 71.6% of idle power in the clock tree above the gates. Flat timing (`make check-timing`) meets setup and hold in
both modes at SS and FF on run 27, as on runs 15 and 21; run 26 missed hold at
FF by 3.2 ps on request-port outputs.
The IR drop at the top's tile nodes comes from the analysis's picture
of a tile, whose whole current enters at the centres of its supply pins
(`runs/`, top with a request-port trunk).

Run 21's whole sign-off (`signoff run signoff/sae.toml -D flow=build/flow21
--record`, 69 minutes at 12 jobs) against run 20's, whose figures run 19's
repeat except hold at TT (`runs/`, top with a quicker global route):

| Target | Limit | Run 20 | Run 21 |
|---|---|---|---|
| Setup, top | met | +9.5 ps at SS | +23.4 ps at SS |
| Hold, top | met | +12.8 / +8.4 / +6.4 ps at SS / TT / FF | +11.2 / +7.2 / +2.2 ps |
| Slew of data pins, top | 320 ps | worst 312.4 ps | worst 318.1 ps |
| Port skew, top | 50 ps | 40.3 ps at SS | 45.4 ps at SS |
| Static IR drop, top | 2% | 1.48% on both nets | 1.48% on both nets |
| Checks passed | all | 29 | 29 |

Open items stand in `signoff/pending` with their figures.

## Layout

![Tile after routing](doc/images/sae_tile_final.png)

| Level | Outline | Utilization | Cells | Flops |
|---|---|---|---|---|
| `sae_tile` | 109.3 x 168.5 um (runs 15 to 23) | 65.8% routed (run 23) | 69,236 placed cells (run 23) | 16,703 |
| `sae` | 488.2 x 732.2 um (run 17) | 53.7% at floorplan, tiles and SRAMs at full area | 102,871 own after global route, 8 tiles, 24 SRAMs | 6,231 own |

The pictures are of run 23's tile and run 27's top (generated by the final stage of the flow).

## RTL freeze

The RTL is frozen at commit 0ab4b80, whose RTL the tile's routed databases of
runs 7 and 13 were built from. Later RTL changes need a reason from a report,
a review or a failing test, and are listed in `runs/`. Two have been made. In
95e8daa the feeder's west register loads each 64-bit lane on its own keep bit,
which the power breakdown showed moving all four lanes at quarter load
(`runs/`, power by unit and class, and quarter-load power). In 659c941 the
APB crossing counts an access that arrives while the APB side leaves its own
reset against the core reset, since a case of the resets test showed such an
access performed although `rst_n` was low at the end of its setup phase
(`runs/`, reset review). Runs 25 and 26 carry it. The gate-level
failure at the top was cured in the bench (`runs/`, reset review).

## Building and testing

The tools are the ones installed on the build machine: Yosys (with
`read_slang`), OpenROAD, Verilator 5, Icarus Verilog, KLayout, the ASAP7 kit
and OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off and is needed for `make
test` and every sign-off target.

| Command | What it does |
|---|---|
| `make test` | The landing checks: bench, coverage and mutants at both levels, the tile through placement with its floorplan and scan targets, and early sign-off of both levels. About 20 minutes |
| `make signoff` | Both levels to GDS, a whole `signoff run` of the tile and then of the top, and the project checks below. Several hours |
| `make place` | Both levels through placement (`make tile`, `make top` for one) |
| `make synth-tile`, `floorplan-tile`, `pdn-tile`, `place-tile`, `cts-tile`, `grt-tile`, `route-tile`, `eco-tile`, `final-tile` | One stage of the tile; the same with `-top` |
| `make views` | The hand-off views of both levels (below) |
| `make check-floorplan-tile`, `check-floorplan-top` | Floorplan and scan targets of a placed level |
| `make checks` | The project checks below, each also with a `-negative` target that feeds it a bad input |

The top is placed, clocked and routed on the tile's views after its clock
tree (`TILE_VIEWS_FROM=cts`, the default since a59f6b7), so that it can go
ahead while the tile routes; its ECO and final stages read the routed tile's
views. Those earlier views put tile outputs up to 13 ps later at FF than the
routed tile does. `TILE_VIEWS_FROM=final` waits for the routed tile, as runs
up to 22 did. Both views
obstruct the tile's whole outline, so the two LEFs are the same. The ECO stage works on the routed database against its extracted parasitics.
At the top it first runs a routing ECO (`flow/eco_sae.tcl`, an input of that
stage alone): slew repair, a buffer at the driver of each net still over the
slew limit, delay buffers ahead of the clock pins of clock gates whose
enables have less than 40 ps of setup slack at SS (useful skew, each buffer
kept only where the enable gains, neither setup nor hold falls below its
floor and no sink below the gate ends later than the top's latest register or
SRAM clock pin before the first buffer), delay buffers ahead of the clock
pins of `clk` port registers more than 25 ps ahead of the port registers'
mean arrival at SS (the host keep registers and `host_ready`, which sit on the
ungated branch while the host data registers load behind the lane clock
gates), setup repair and hold repair, then placement of the new cells alone
and an incremental route. It times SS, FF and TT, with the tile's slow view
standing in for its typical one as in sign-off. Its port budgets also cover
the flat reference: flat timing counts them from a register near the mean
arrival of every register, the tiles' flops included, which comes 17 to 35 ps
later than the top's own mean. The stage times each corner and mode flat
(`flow/flat_budgets.tcl`, about 20 minutes in each of its two timing
sessions) and sets every port delay again so that it holds against both
references at every corner. The router's first passes still cover the whole
block, so this costs 1 to 2 hours at 14 threads (1 h 47 min in run 27, with its two flat timings). Both levels then move cells of
failing paths between threshold voltages (SLVT for setup, RVT for hold),
which changes no wire. At the top a swap must also leave the cell's slew at
least 4 ps under the 320 ps limit, and drivers still above that take the
faster flavour of the same cell. The tile's routing ECO is off. At
the top, the clock-tree stage hangs the request ports' clock gates and their
ungated registers on a trunk of their own from the `clk` pin, delayed to the
other registers' mean arrival (`flow/cts_ports.tcl`), and repairs slew once
with signal wires at the capacitance of a full bus. Global route repairs
slew and timing on the kit's capacitance and the SDC's uncertainty; run 18
repaired there on 1.45 times the kit's capacitance and with 50 ps of hold
uncertainty on the SRAM clock pins, which took its global route to 3 h 6 min,
and the routing ECO now mends what routing leaves on extracted parasitics.
The top's grid puts one M6 strap pair across each tile's middle. Stages rerun when the content of
their inputs changes. Outputs go to `build/`; the sign-off configurations take
the build folder as `-D flow=FOLDER`.

### Build time

`make signoff` pins 14 threads for each OpenROAD stage and 10 sign-off jobs
(`SIGNOFF_THREADS`, `SIGNOFF_JOBS`), with 10 and 4 threads while the tile's
routing and the top's placement run side by side (`SIGNOFF_TILE_THREADS`,
`SIGNOFF_TOP_THREADS`), and signs the tile off while the top is routed. Run 22 is that command on a clean checkout of c5c519f, started at
08:50 UTC on a machine shared with other runs (`runs/`, build from a clean
checkout). Its tile repeats run 15 byte for byte in netlist and views, and
its top repeats run 21 byte for byte in its final netlist. It did not run
through in one go: the kernel ended the top's first detailed route for
memory beside another build, and the resumed `make signoff` rebuilt the
tile's synthesis (same netlist) and began its floorplan again although the
floorplan's signature was unchanged, a fault of the stage signatures whose
cause is not found. The top's stages were then run with the tile's files
held (`make -o`), and finished in the next session; the remaining steps of
the recipe were run one by one.

| Stage | Tile, run 22 | Top, run 22 | Top, run 21 |
|---|---|---|---|
| Synthesis | 1.6 min | 0.5 min | 0.3 min |
| Floorplan, power grid, placement | 11.5 min | 32.2 min | 18.8 min (run 18) |
| Clock tree | 5.8 min | 7.7 min | 5.4 min (run 18) |
| Global route | 15.0 min | 56.3 min | 46.8 min |
| Detailed route | 2 h 14 min | 1 h 17 min | 1 h 33 min |
| ECO | 3.1 min | 1 h 5 min (its detailed route 58 min) | 1 h 31 min (82 min) |
| Final and views | 7.6 min | 2.3 min | 3.4 min |
| Sign-off | 31 min at 10 jobs, beside the top's build | 44.5 min at 10 jobs (release run) | 69 min at 12 jobs |

Both final databases are ready 7 h 0 min after the start (the tile's 2 h 59
min and the top's stages, 4 h 1 min, one after the other). `make views` took
9 min, and the project checks, two at a time beside the release runs,
1 h 57 min. The views now time both levels flat at each corner, which took
40 min at `-j 2` on run 22, and `check-views` 38 min. The whole build thus
takes about nine hours, more than the part of a
working session that a build can use. The two levels' detailed routes take
27 to 32 GB each, so they cannot run side by side, and the top waits for the
tile's views. The top's ECO reroutes the whole block: a detailed route on a
routed database starts again from the guides of every net, in a new session
and in the same one alike (tried on a small block), so it costs nearly as
much as the first.

Since a59f6b7 the top starts on the tile's clock-tree views
(`TILE_VIEWS_FROM=cts`, now the default), so that its placement, clock tree
and global route run beside the tile's global and detailed route, at 4 and 10
threads. The top's ECO and final stages still read the routed tile's views;
runs 17 and 18 showed the earlier views to differ by up to 13 ps of hold at
the tile's outputs, which the ECO stage's hold repair then meets. On run 22's
stage times this saves about an hour and a half. Run 23 is the first whole
build so: the tile's clock-tree views were ready after 13.5 min, the top
reached its global route 1 h 11 min later at 4 threads, and the tile's final
stage came 1 h 52 min after the start, against 2 h 59 min in run 22. The
tile's sign-off, which then ran beside the top's detailed route, took the
memory that the route needed, and the kernel ended the route, as in run 22;
since 12a7db5 the tile's sign-off runs alone first (about 18 min). On run 23's
times the recipe now reaches the top's final stage in about 4 h 40 min and
its sign-off in about 5 h 30 min; the views and the project checks add about
2 h 20 min, so the whole recipe still runs past one working session.

The project's own checks cover what `signoff` does not:

| Target | Check | Last result |
|---|---|---|
| `check-xsim` | Four-state simulation (Icarus): no control output unknown after reset | pass (run 27; run 22) |
| `check-gating` | SLVT share and share of flops behind clock gates over all levels | pass, run 27: 2.8% SLVT, 98.4% gated (run 22: 2.9%, 98.4%) |
| `check-scanshift` | A pattern shifted through every chain of both levels' netlists | pass, run 27 (as runs 22 and 26): tile 2 chains, top 10 chains (8 through the tiles), 0 bits wrong |
| `check-floorplan-figures` | Utilization as the specification defines it and the channels between tiles | pass: tile 58.0%, top 53.7%, channels 10.80 um (runs 22, 26 and 27) |
| `check-clock` | Flat insertion delay and skew from `clk` to every flop and SRAM clock pin | fail: 754.4 ps and 227.0 ps (run 27, run 25 tile in run 27 top, both extracted); run 22 810.6 and 225.4 ps |
| `check-power` | Power at idle, quarter and full load from the bench's activity, and the two ratios | fail: full 152.3 mW, quarter 44.2%, idle 13.7% (run 27, run 25 tile in run 27 top, as run 26); run 22 154.9 mW, 47.5%, 14.8% |
| `check-views` | Every port arc of both levels' Liberty views, late and early files, at SS and FF against flat timing from the clock ports | pass: 0 of 22,336 values at the top and 0 of 10,976 at the tile kinder than flat, at SS and at FF (run 26, as run 22); before ee382e0, 11,060 of 11,168 were kinder, by up to 133.8 ps (`runs/`, views against flat timing) |
| `check-timing` | Flat setup and hold across the top and its eight tiles, both corners and modes | pass, run 27: func setup +12.7 ps and hold +9.5 ps at SS, func hold +5.4 ps at FF, shift hold +35.5 ps at SS and +11.0 ps at FF; run 26 failed func hold at FF by 3.2 ps on 39 request-port outputs; run 22 passed with hold +3.1 ps at FF |

The SDCs set no `set_max_transition -clock_path`, so there is no clock-path
slew check of the project's own. Sign-off measures clock slew itself.

## Hand-off views

`make views` writes the views that chip integration takes from the final
database of each level into `build/views/sae_tile/` and `build/views/sae/`.
It rebuilds a view when the content of its inputs changes, and fails if any
view is missing, empty or not in its format. `make signoff` builds them too.

| File | Contents |
|---|---|
| `LEVEL.gds` | Layout from the final stage |
| `LEVEL.lef` | Abstract with the whole outline obstructed |
| `LEVEL.v`, `LEVEL_pg.v` | Netlist without supply pins, taps, fillers and decaps; and with supply pins and every instance |
| `LEVEL_ss.lib`, `LEVEL_tt.lib`, `LEVEL_ff.lib` | Timing models with every port arc at flat timing and the latest clock to output, for late (setup) analysis |
| `LEVEL_ss_early.lib`, `LEVEL_tt_early.lib`, `LEVEL_ff_early.lib` | The same with the earliest clock to output, for early (hold) analysis |
| `LEVEL_ss.spef`, `LEVEL_tt.spef`, `LEVEL_ff.spef` | The final stage's extraction; ASAP7 has one set of rules, so the three files are the same |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | Each mode's constraints as sign-off reads them, resolved on the built tree |

`VIEWS_OUT` and `VIEWS_FROM` move the output and the build that is read.
Each level's timing model is first written by `write_timing_model`, one
corner per session, from an SDC without the clock ports' driving cell, as
for the flow's own tile views; the top's model reads the tile's. That model
leaves the OCV derates out and gives each output one clock-to-output table
for early and late, so the top's was up to 133.8 ps kinder than flat timing.
`make views` therefore times the delivered netlists and SPEF flat at each
corner, with the SDC's derates, and moves every port arc of each model to
those figures: the late file takes the latest clock to output and output
transition, the early file the earliest. The flat sessions drive the clock
ports with the slew of the SDC's clock driver but not its delay, which the
chip's own clock buffer adds. Each table is exact where OpenSTA reads it at
the output's SDC load (the load plus the pin's own capacitance) and keeps
the model's slope elsewhere. The flow's own tile views, which the top's
build and sign-off read, stay as `write_timing_model` writes them. The views
of run 22 pass `make check-views` at SS and FF (`runs/`, views against flat
timing).

## Release 1.0

Release 1.0 gives the figures of run 22 (`runs/`, build from a clean
checkout): both levels built by `make signoff` from a clean checkout of
c5c519f. Its release runs were made again at ee382e0, in a clean checkout
beside the main one, on run 22's databases; ee382e0 and the commits up to
0a640b0 change no input of a flow stage, only the hand-off views, their
check, the documents and the list of open items. The views come from `make
views` on run 22 (Hand-off views, above). Release 1.0 is thus the RTL and flow
of 0a640b0; 95e8daa and 2037855 change the feeder's RTL and the clock tree, and
their layout (run 23) is not yet signed off.

| Level | Release run | Verdict |
|---|---|---|
| `sae_tile` | `signoff run signoff/sae_tile.toml --release -D flow=build/flow22` at ee382e0, 8 jobs, 18 min | SIGNOFF PASS sae_tile, 28 passed, `lock` and `record` among them |
| `sae` | `signoff run signoff/sae.toml --release -D flow=build/flow22` at ee382e0, 8 jobs, 56 min | SIGNOFF PASS sae, 30 passed, `lock`, `levels` and `record` among them; setup +23.4 ps, hold +2.2 ps, 232.08 mW at TT |

The same runs at 2fa5d35 passed with the same counts (10 jobs, 15 and 44.5
min). `build/flow22` holds run 22's databases. Release 1.0 does not meet two
targets of the specification, each listed in `signoff/pending` with its
figure and cause:

- Flat clock insertion delay and skew at SS: 810.6 ps and 225.4 ps against
  590 ps and 100 ps. The top's trunk reaches the tile pins at about 460 to
  500 ps, and the tile's own tree adds a mean of about 280 ps.
- Quarter-load power: 47.5% of full load (73.6 of 154.9 mW) against 40%.
  71.6% of idle power is in the clock tree above the gates, and the feeder's
  registers load all four lanes at quarter load (changed after Release 1.0,
  in run 23).

Known weaknesses, outside sign-off and `make checks`:

- Release 1.0's RTL and layout perform an APB access whose setup phase ends
  while `rst_n` is low if it ends at the one `pclk` edge at which the APB
  side is still leaving its own reset and `rst_n` rises within the next
  `pclk` cycle: a SELECT write is performed and a read ends without
  `apb_pslverr`, after 6 wait states. 659c941 mends it in the RTL, and the
  resets test checks it, and runs 25 (tile) and 26 (top) are signed off
  with it.
- Since 659c941 the APB side counts a pending access in its own reset too. A
  master that held `apb_psel` high through a low `presetn`, which the
  interface rules out, could wrap that 2-bit count; the bench does not try it.

- Timed through the views in a chip wrapper (`scripts/views_chip.tcl`,
  which fails on it), with `clk` driven by the SDC's buffer, output hold
  reads 6.8 ps and input setup 8.2 ps kinder at SS than the same wrapper
  timed flat (4.9 and 4.3 ps at FF), because the chip's buffer drives the
  pin's whole 15.7 fF as one lumped load (`runs/`, views against flat
  timing). The holds of `scan_in[0]` to `scan_in[7]` differ by 25 to 46 ps,
  not explained.
- In Release 1.0, `scan_out[8]` and `scan_out[9]` reach their ports with
  666.6 ps and 486.6 ps of transition at SS under their 5 fF load, since
  `flow/stitch.tcl` placed each port's scan buffer on the chain's last cell,
  500 um and 367 um from its port. Sign-off's slew check does not count
  ports. Since 9d39cf8 the buffers stand at the core's edge beside their
  ports: run 24's clock-tree stage reads 22.7 to 28.7 ps at the ten ports on
  placement parasitics at SS. No routed, extracted figure exists yet.
- The comment of 9d39cf8 on the clock-tree stage's delay-buffer swap gave a
  wrong cause for three slow clock-buffer inputs of run 23's top (90.3, 56.2
  and 49.4 ps at SS): they are driven by the `pclk` port and by small delay
  buffers, not by buffers that the slew pass upsized, so that guard changed
  nothing in run 24. The comment is corrected in the commit after run 24's.

Also not met: `make signoff` did not run through in one go or inside one
working session (Build time, above). Run 25 came closest: with the tile's
sign-off moved beside the top's detailed route, both final databases were
ready 5 h 6 min after the start and the top's sign-off ran after them; its
views and checks did not finish inside the session. Its tile's detailed
route took 1 h 41 min at 10 threads and the top's 1 h 28 min at 14. In run
22 the tile's sign-off inside the recipe failed on a stale record in the clone (`record`) and, run again
under load, on `rtl`, which passed alone and in the release run on the
same files (`runs/`, build from a clean checkout).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench, SRAM model and unit testbenches |
| `model/` | Reference model |
| `tests/cases/` | Directed cases written by the model, with their generator |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Synthesis, scan, floorplan, power grid, placement, clock tree, route and final scripts |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Plan, interface, tile internals, integration notes, design review |
| `runs/` | Run table, run records and the sign-off record (`signoff.csv`) |
