# Urtite-SAE

Urtite-SAE is the scatter-add sort-and-reduce engine of a CXL memory-expansion
buffer. The host streams 32-bit word addresses with 32-bit addends, four per
cycle. Eight tiles, one per DDR5 subchannel, sort each batch of 256 records,
sum the addends of equal addresses and send one read-add-write request per
64-byte line to their subchannel's controller. The block is hardened on ASAP7
for 1.0 GHz at SS (0.63 V, 100 C) as two levels: the tile `sae_tile`, placed
eight times, and the top `sae` with the feeder, 24 run buffers
(`fakeram7_64x256`), the request ports and the APB registers.

![Top level after routing (run 17, signals on M7 and below): four rows of two tiles with three SRAM columns each](doc/images/sae_final.png)

The tile is signed off: its run 15 ends SIGNOFF PASS (27 checks passed),
at its outline goal. The top is **not signed off**. Its run 17, built on
run 15's tile, is the last with a whole sign-off run: it meets setup at every
corner, passes its request-port skew and 25 checks, lvs, routing, drc,
gate-level tests and the outline goal among them. It misses hold at FF by
23.1 ps where tile outputs reach the SRAMs, 31 data pins are over the slew
limit, the IR drop on VDD is 2.17% against 2%, and its clock tree arrives
later than the flat budget allows. Run 18 (flow of a98ab11, the flow that
this README describes) was signed off on ir, slack, electrical and clocks
alone, for want of time: IR drop passes (VSS 1.48%, VDD 1.48%), clocks
pass, hold misses by 1.2 ps at FF on two endpoints, 5 data pins are over the
slew limit, and setup, met in run 17, now misses by 25.3 ps at SS on two
clock-gate enables (`runs/`, top with M6 straps through the tile middles).
The RTL is frozen (see RTL freeze).

## Targets and results

Tile figures come from run 15 (commit 5554b7f to detailed route, the ECO
and final stages of commit 197f3be) and its sign-off run. Top figures come
from run 17 (commit 970b23f to detailed route, the ECO and final stages of
commit aa17bc9, on run 15's tile) and its sign-off run. Bench and mutant
figures come from the landing run of the commit that carries this README. The
runs are described in `runs/`. The clock-tree, global-route, ECO and final
scripts changed after run 15 only in parts that the tile does not reach or
that its settings leave off. Since run 17's tree was built, the tree stage
names its delay nets apart from their buffers.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, tile | met | +4.7 ps, extracted (TT +264 ps, FF +393 ps) | run 15, sign-off | met |
| Hold at SS and FF, tile | met | +3.1 ps (FF) after six RVT swaps of the ECO stage, +19.3 ps (SS) | run 15, sign-off | met |
| Setup at SS with 5% OCV, top | met | met at SS, TT and FF (+3.1 ps at SS) after 127 SLVT swaps of the ECO stage (-23.6 ps routed) | run 17, sign-off | met |
| Hold, top | met | -23.1 ps at FF on 171 endpoints, nearly all tile outputs into SRAM inputs; SS and TT met; after 940 RVT swaps (run 16: -43.3 ps, 877 endpoints) | run 17, sign-off | open |
| Clock insertion delay, flat | at most 590 ps, skew 100 ps | 785.2 ps and 239.0 ps flat at SS (`make check-clock`, run 15 tile in run 17 top, both extracted; run 16: 862.0 and 306.4 ps) | runs 15 and 17 | open |
| Clock slew | 60 ps at the clock pins (typical) | tile 41.5 ps (run 15); top 46.0 ps (run 17) | runs 15 and 17, sign-off | met |
| Port skew | 50 ps from the mean arrival | tile 37.4 ps (run 15); top 42.5 ps at SS, 43.8 ps at TT, 41.9 ps at FF (run 17; run 16 143.0 ps) | sign-off | met |
| Slew of data pins | 320 ps | tile passes (run 15); top 31 pins at SS, worst 368.3 ps, 3 at TT (run 17; run 16 180 pins, 425 ps) | sign-off | open at the top |
| Port buffers | every port buffered | tile passes (run 15); top passes (run 17, a buffer ahead of each `scan_out`) | sign-off | met |
| Routing layers, top | signals up to M7 | no signal wire above M7 | runs 14 to 17, sign-off | met |
| DRC and LVS | clean | tile clean (run 15, deck on 38 of 187 windows); top clean (run 17, deck on 726 of 3,626 windows); LVS passes at both | runs 15 and 17, sign-off | met on the windows checked |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.21% (run 15); top 1.48% on VSS and on VDD (run 18, sign-off of ir, slack, electrical and clocks alone; run 17 1.85% and 2.17%) | runs 15 and 18, sign-off | met at the top in run 18's partial sign-off |
| RTL against the final netlist | proved | passes at both levels | runs 15 and 17, sign-off | met |
| Gate-level simulation | passes | tile passes (run 15); top passes its 20 items (run 17) | sign-off | met |
| Outline | tile 18,420 um2, top 363,810 um2 (goals) | tile 18,414 um2 (run 15); top 357,448 um2 (run 17) | sign-off | met |
| SLVT share | at most 32% | 2.8% over both levels (630,764 cells) | `make check-gating`, run 15 tile and run 17 top | met |
| Flops behind clock gates | at least 90% | 98.4% over both levels (139,855 flops) | `make check-gating`, runs 15 and 17 | met |
| Idle power | at most 15% of full load | 14.8% of 155.3 mW (22.9 mW) | `make check-power`, run 15 tile and run 17 top, extracted | met, by 0.2 point |
| Quarter-load power | at most 40% of full load | 47.5% (73.8 mW) | same | open |
| `batch_cycles` | at most 480 | 475 | bench, workload | met |
| `records_per_kcycle` | at least 4,000 | 4,000 | bench, workload | met |
| Coverage, lines and branches | at least 90% | 98.9% and 98.7% at the tile (run 15) | sign-off, landing run | met |
| Mutants | 26 of 30 and 14 of 20 | tile 90% and 80% (run 15); top passes (run 17) | sign-off, landing run | met |
| Row channels | at most 12 um | 10.80 um each | floorplan check, runs 12 and 14 | met |
| Cells | about 225,000 planned | 551,070 at synthesis (tile 64,696) | synthesis | planned size corrected in the plan |

The power figures come from `make check-power` on the final netlists and
their extracted parasitics of run 15's tile and run 17's top, with the bench's
activity. The breakdown by unit and class (`runs/`, power by unit, runs 7 and
12) puts 71.6% of idle power in the clock tree above the gates. Flat timing
(`make check-timing` on runs 15 and 17) meets setup and reads hold -9.4 ps at
SS and -10.2 ps at FF, where sign-off through the tile's views reads -23.1 ps
at FF. The IR drop at the top's tile nodes comes from the analysis's picture
of a tile, whose whole current enters at the centres of its supply pins
(`runs/`, top with a request-port trunk).

Run 18's sign-off of ir, slack, electrical and clocks alone (`signoff run
signoff/sae.toml -D flow=build/flow18 --only ir,slack,electrical,clocks`,
14 jobs, 22 minutes; no whole sign-off run, so not recorded in
`runs/signoff.csv`):

| Target | Limit | Run 17 (whole sign-off) | Run 18 (ir, slack, electrical, clocks) |
|---|---|---|---|
| Setup, top | met | +3.1 ps at SS | -25.3 ps at SS on 2 endpoints (clock-gate enables) |
| Hold, top | met | -23.1 ps at FF, 171 endpoints | -1.2 ps at FF (2 endpoints), -0.3 ps at TT (1) |
| Slew of data pins, top | 320 ps | 31 pins at SS, worst 368.3 ps | 5 pins at SS, worst 373.0 ps; 1 at TT |
| Static IR drop, top | 2% | VSS 1.85%, VDD 2.17% | VSS 1.48%, VDD 1.48% |
| Clocks (port skew, clock slew) | see above | pass | pass, 16 of 16 |

Open items stand in `signoff/pending` with their figures.

## Layout

![Tile after routing](doc/images/sae_tile_final.png)

| Level | Outline | Utilization | Cells | Flops |
|---|---|---|---|---|
| `sae_tile` | 109.3 x 168.5 um (run 15) | 65.9% routed | 69,313 placed cells | 16,703 |
| `sae` | 488.2 x 732.2 um (run 17) | 53.7% at floorplan, tiles and SRAMs at full area | 102,871 own after global route, 8 tiles, 24 SRAMs | 6,231 own |

The pictures are of run 15's tile and run 17's top (generated by the final stage of the flow).

## RTL freeze

The RTL is frozen at commit 0ab4b80, whose RTL the tile's routed databases of
runs 7 and 13 were built from. Later RTL changes need a reason from a report,
a review or a failing test, and are listed in `runs/`. None has been made; the
gate-level failure at the top was cured in the bench (`runs/`, reset review).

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

The top is placed, clocked and routed on the routed tile's views.
`TILE_VIEWS_FROM=cts` gives it the tile's views after its clock tree instead,
so that the top can go ahead while the tile routes; its ECO and final stages
then still read the routed tile's views. Those earlier views put tile
outputs up to 13 ps later at FF than the routed tile does. Both views
obstruct the tile's whole outline, so the two LEFs are the same. The ECO stage moves cells of
failing paths between threshold voltages on the routed database (SLVT for
setup, RVT for hold), which changes no wire. Its slew and hold repair with an incremental
route ahead of the swaps (`eco_route`) is off, because the router works on
the whole block however few nets changed: a trial on run 17's top took 78
minutes at 4 threads for its first pass and was stopped in its second. At
the top, the clock-tree stage hangs the request ports' clock gates and their
ungated registers on a trunk of their own from the `clk` pin, delayed to the
other registers' mean arrival (`flow/cts_ports.tcl`), and repairs slew once
with signal wires at the capacitance of a full bus. Global route repairs slew
with every layer's capacitance at 1.45 times the kit's, and its timing
repairs give the SRAM clock pins 50 ps of hold uncertainty, which the
sign-off SDC does not, since the flow's estimate of the tile trunk arrives
later than the routed trunk (`runs/`, top with M6 straps through the tile
middles). The top's grid puts one M6 strap pair across each tile's middle. Stages rerun when the content of
their inputs changes. Outputs go to `build/`; the sign-off configurations take
the build folder as `-D flow=FOLDER`.

The project's own checks cover what `signoff` does not:

| Target | Check | Last result |
|---|---|---|
| `check-xsim` | Four-state simulation (Icarus): no control output unknown after reset | pass |
| `check-gating` | SLVT share and share of flops behind clock gates over all levels | pass, run 15 tile and run 17 top: 2.8% SLVT, 98.4% gated |
| `check-scanshift` | A pattern shifted through every chain of both levels' netlists | pass: run 15's tile (2 chains) and run 17's top (10 chains, 8 through the tiles), 0 bits wrong |
| `check-floorplan-figures` | Utilization as the specification defines it and the channels between tiles | pass: tile 57.8%, top 52.8% (run 12 floorplan), channels 10.80 um |
| `check-clock` | Flat insertion delay and skew from `clk` to every flop and SRAM clock pin | fail: 785.2 ps and 239.0 ps (run 15 tile in run 17 top, both extracted) |
| `check-power` | Power at idle, quarter and full load from the bench's activity, and the two ratios | fail: full 155.3 mW, quarter 47.5%, idle 14.8% (run 15 tile and run 17 top) |
| `check-timing` | Flat setup and hold across the top and its eight tiles, both corners and modes | fail: setup met, hold -9.4 ps (SS, func) and -10.2 ps (FF, func); no unconstrained endpoint in both modes, the four reset synchronizers' first stages counted as such (run 15 tile and run 17 top, check of 55797d3) |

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
| `LEVEL_ss.lib`, `LEVEL_tt.lib`, `LEVEL_ff.lib` | Timing models, each written in a session with only its corner loaded |
| `LEVEL_ss.spef`, `LEVEL_tt.spef`, `LEVEL_ff.spef` | The final stage's extraction; ASAP7 has one set of rules, so the three files are the same |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | Each mode's constraints as sign-off reads them, resolved on the built tree |

The top's views read the tile's views of the same corner. `VIEWS_OUT` and
`VIEWS_FROM` move the output and the build that is read. The views were
built from run 15's tile and run 17's top (24 files, `VIEWS PASS`); the
tile's ss and ff Liberty equal the final stage's. The top's SDC now leaves
the clock ports' driving cell out when views are written, as the tile's does;
the top's Liberty views have not been compared with flat timing since. The
tile's views are those of a signed-off level. The top is not signed off, so
neither are its views.

## Release 1.0

Release 1.0 is not made. The tile signs off (run 15), but the top does not
(run 17): the open items and their figures stand in the table above and in
`signoff/pending`.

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
