# Urtite-SAE

Urtite-SAE is the scatter-add sort-and-reduce engine of a CXL memory-expansion
buffer. The host streams 32-bit word addresses with 32-bit addends, four per
cycle. Eight tiles, one per DDR5 subchannel, sort each batch of 256 records,
sum the addends of equal addresses and send one read-add-write request per
64-byte line to their subchannel's controller. The block is hardened on ASAP7
for 1.0 GHz at SS (0.63 V, 100 C) as two levels: the tile `sae_tile`, placed
eight times, and the top `sae` with the feeder, 24 run buffers
(`fakeram7_64x256`), the request ports and the APB registers.

![Top level after routing: four rows of two tiles with three SRAM columns each](doc/images/sae_final.png)

The design is **not signed off**. Both levels are built by make through
routing, extraction and GDS, and each has had a whole sign-off run: the tile
in run 7 and the top in run 12. Both fail (below). The top's second run
failed on drc, on levels (the tile's run fails) and on a pending row that
its lvs no longer needed, and left gatesim, routing, ir, slack, clocks and
electrical open on their pending rows. The top's first route
uses M8 for 5% of its signal wire, which the specification keeps for power,
and its own clock tree arrives far later than the flat budget allows. The RTL
is frozen (see RTL freeze).

## Targets and results

Tile figures come from run 7 (flow of commit 47fc13e, RTL of 0ab4b80) and
its sign-off run. Top figures come from run 12 (flow of commit 59c92c5 on
run 7's tile) and its whole sign-off run. Bench and mutant figures come from
the landing run of the commit that carries this README. The runs are described
in `runs/`. Synthesis has changed since (registers keep their RTL names, commit
d3ef6a9), so `make signoff` from a clean checkout builds netlists that differ
from the measured ones. The top's GDS was written again from run 12's
database with the merge fix of commit a557979.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, tile | met | -5.1 ps on one clock-gate enable (`_106432_/ENA`), all other 33,628 endpoints met | run 7, sign-off | open |
| Hold at SS and FF, tile | met | +4.7 ps (FF), +15.1 ps (SS), extracted | run 7, sign-off | met |
| Setup at SS with 5% OCV, top | met | -103.9 ps on a clock-gate enable (`select[1]` to `_55790_/ENA`), 5 of 23,014 endpoints miss; TT -8.5 ps | run 12, sign-off | open |
| Hold, top | met | -38.1 ps at FF (146 endpoints), -17.0 ps at SS (49, tile `fill_data` into SRAM `wd_in`) | run 12, sign-off | open |
| Clock insertion delay, flat | at most 590 ps, skew 100 ps | 822.2 ps and 336.1 ps flat: tile flops 621 to 772 ps, top flops 486 to 822 ps at SS (`make check-clock`, run 7 tile in run 12 top, both extracted) | runs 7 and 12 | open |
| Clock slew | 60 ps at the clock pins (typical) | tile passes; top 186.3 ps at TT on 21 of 6,231 clock pins | runs 7 and 12, sign-off | open at the top |
| Port skew, top | 50 ps from the mean arrival | 144.1 ps at SS (30 of 2,694 port registers over) | run 12, sign-off | open |
| Slew of data pins | 320 ps | tile 40 pins at 333 to 353 ps; top 355 pins over at SS, worst 464 ps | runs 7 and 12, sign-off | open |
| Port buffers | every port buffered | tile: 261 beat inputs unbuffered; top: 8 `scan_out` ports | runs 7 and 12, sign-off | open |
| Routing layers, top | signals up to M7 | 125,400 um of signal wire on M8 (5% of the total) | run 12 | open |
| DRC and LVS | clean | tile clean; top LVS passes on the GDS written again (its first GDS put the mirrored tiles off their places); top DRC: 93 M8 spacing markers (M8.S.4 and M8.S.5) in the 740 of 3,700 windows that the deck ran on, all on the signal wires on M8 | runs 7 and 12, sign-off | open at the top |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile passes; top 16.24% on VSS (at a clock gate in the channel between tiles 0 and 2, cause not found) and 2.36% on VDD | runs 7 and 12, sign-off | open at the top |
| RTL against the final netlist | proved | tile fails: 84 final and 95 RTL registers have no partner by name, so 1,325 registers are not proved; top passes | runs 7 and 12, sign-off | open at the tile |
| Gate-level simulation | passes | tile passes; top fails in every test, a tile's contract check fires in the first cycle | runs 7 and 12, sign-off | open at the top |
| SLVT share | at most 32% | 3.1% over both levels (605,288 cells) | `make check-gating`, run 7 tile and run 12 top | met |
| Flops behind clock gates | at least 90% | 98.3% over both levels (139,839 flops) | `make check-gating`, runs 7 and 12 | met |
| Idle power | at most 15% of full load | 14.9% of 146.9 mW (21.9 mW) | `make check-power`, run 7 tile and run 12 top, extracted | met, by 0.1 point |
| Quarter-load power | at most 40% of full load | 47.2% (69.3 mW) | same | open |
| `batch_cycles` | at most 480 | 475 | bench, workload | met |
| `records_per_kcycle` | at least 4,000 | 4,000 | bench, workload | met |
| Coverage, lines and branches | at least 90% | passed at both levels | runs 7 and 12 sign-off, landing run | met |
| Mutants | 26 of 30 and 14 of 20 | top 26 of 30 and 17 of 20; tile 27 of 30 (+1 equivalent) and 16 of 20 | landing run; tile also run 7 sign-off | met |
| Row channels | at most 12 um | 10.80 um each | floorplan check, run 12 | met |
| Cells | about 225,000 planned | 551,070 at synthesis (tile 64,114) | synthesis | planned size corrected in the plan |

The power figures come from `make check-power` on the final netlists and
their extracted parasitics (run 7's tile, run 12's top), with the bench's
activity. Almost all of the idle power is the part of the tile's clock tree
above the clock gates (an earlier probe of run 4's tile). Flat hold misses
by far more than sign-off reads through the tile's views (-17.0 ps at SS on
the same paths); the gap is not explained yet.

Open items stand in `signoff/pending` with their figures.

## Layout

![Tile after routing](doc/images/sae_tile_final.png)

| Level | Outline | Utilization | Cells | Flops |
|---|---|---|---|---|
| `sae_tile` | 109.3 x 168.5 um | 57.8% at floorplan, 65% routed | 69,812 routed, without fillers | 16,701 |
| `sae` | 492.5 x 738.7 um | 54% routed, tiles and SRAMs at full area | 93,975 own routed, without fillers, 8 tiles, 24 SRAMs | 6,231 own |

## RTL freeze

The RTL is frozen at commit 0ab4b80, whose RTL the tile's routed database of
run 7 was built from. Later RTL changes need a reason from a report, a review
or a failing test, and are listed in `runs/`.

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
| `make synth-tile`, `floorplan-tile`, `pdn-tile`, `place-tile`, `cts-tile`, `grt-tile`, `route-tile`, `final-tile` | One stage of the tile; the same with `-top` |
| `make check-floorplan-tile`, `check-floorplan-top` | Floorplan and scan targets of a placed level |
| `make checks` | The project checks below, each also with a `-negative` target that feeds it a bad input |

The top reads the tile's final views. `TILE_VIEWS_FROM=cts` lets it read views
of the tile after its tree instead, so that the top can go ahead while the
tile routes. Stages rerun when the content of their inputs changes. Outputs
go to `build/`.

The project's own checks cover what `signoff` does not:

| Target | Check | Last result |
|---|---|---|
| `check-xsim` | Four-state simulation (Icarus): no control output unknown after reset | pass |
| `check-gating` | SLVT share and share of flops behind clock gates over all levels | pass, run 7 tile and run 12 top: 3.1% SLVT, 98.3% gated |
| `check-scanshift` | A pattern shifted through every chain of both levels' netlists | pass: tile's final netlist (run 7, 2 chains) and top's final netlist (run 12, 10 chains, 8 through the tiles) |
| `check-floorplan-figures` | Utilization as the specification defines it and the channels between tiles | pass: tile 57.8%, top 52.8% (run 12 floorplan), channels 10.80 um |
| `check-clock` | Flat insertion delay and skew from `clk` to every flop and SRAM clock pin | fail: 822.2 ps and 336.1 ps (run 7 tile in run 12 top, both extracted) |
| `check-power` | Power at idle, quarter and full load from the bench's activity, and the two ratios | fail: full 146.9 mW, quarter 47.2%, idle 14.9% (run 7 tile and run 12 top) |
| `check-timing` | Flat setup and hold across the top and its eight tiles, both corners and modes | fail: setup -103.9 ps (SS, func), hold -185.1 ps (SS, func) and -144.9 ps (FF, func) on tile `fill_data` into SRAM `wd_in` (run 7 tile and run 12 top) |

The SDCs set no `set_max_transition -clock_path`, so there is no clock-path
slew check of the project's own. Sign-off measures clock slew itself.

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
