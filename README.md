# Urtite-SAE

Urtite-SAE is the scatter-add sort-and-reduce engine of a CXL memory-expansion
buffer. The host streams 32-bit word addresses with 32-bit addends, four per
cycle. Eight tiles, one per DDR5 subchannel, sort each batch of 256 records,
sum the addends of equal addresses and send one read-add-write request per
64-byte line to their subchannel's controller. The block is hardened on ASAP7
for 1.0 GHz at SS (0.63 V, 100 C) as two levels: the tile `sae_tile`, placed
eight times, and the top `sae` with the feeder, 24 run buffers
(`fakeram7_64x256`), the request ports and the APB registers.

![Top level after placement: four rows of two tiles with three SRAM columns each](doc/images/sae_place.png)

The design is **not signed off**. The tile `sae_tile` is built by make
through routing, extraction and GDS, and has had a whole sign-off run, which
fails on three checks (below). The top `sae` is placed and has a first clock
tree that is far too late and too wide; it has no route, GDS or whole
sign-off run yet. The RTL is frozen (see RTL freeze).

## Targets and results

Tile figures come from run 7 (flow of commit 47fc13e, RTL of 0ab4b80), top
placement and tree figures from run 8 (commit 220029b), and the bench and
mutant figures from the landing run of the commit that carries this README.
The runs are described in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, tile | met | -5.1 ps on one clock-gate enable (`_106432_/ENA`), all other 33,628 endpoints met | run 7, sign-off | open |
| Hold at SS and FF, tile | met | +4.7 ps (FF), +15.1 ps (SS), extracted | run 7, sign-off | met |
| Setup at SS with 5% OCV, top | met | +1.8 ps placed (ideal clocks); -382.9 ps after the first tree | run 8 | open |
| Clock insertion delay, flat | at most 590 ps, skew 100 ps | 1,071.8 ps and 336.5 ps flat (`make check-clock`, run 7 tile in run 8 top); tile tree alone 268 to 359 ps at SS; the first tile pin at 265 ps with the builder's insertion-delay balancing off | runs 7, 8 and 10 | open |
| Clock slew | 60 ps at the clock pins (typical) | sign-off's clocks check passes at the tile; the flow read 44.8 ps worst over SS and FF at its register pins | run 7, sign-off | met at the tile |
| Slew of data pins | 320 ps | 40 pins of one buffered net at 333 ps (SS) to 353 ps (FF), tile | run 7, sign-off | open |
| Port buffers | every input port buffered | 261 beat inputs of the tile reach logic unbuffered | run 7, sign-off | open |
| DRC and LVS | clean | tile clean (sign-off drc and lvs pass) | run 7, sign-off | met at the tile |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile passes | run 7, sign-off | met at the tile |
| RTL against the final netlist | proved | fails: 84 final registers and 95 RTL registers have no partner by name, so 1,325 registers are not proved; the final netlist equals the synthesized one and passes the bench | run 7, sign-off | open |
| SLVT share | at most 32% | 3.1% over both levels | `make check-gating`, run 7 tile and run 8 top | met |
| Flops behind clock gates | at least 90% | 98.3% over both levels (139,839 flops) | `make check-gating` | met |
| Idle power | at most 15% of full load | 16.3% on the tile after its tree, estimated wires, top as RTL | power probe of run 4's tile (6e0f0e0) | open |
| Quarter-load power | at most 40% of full load | 45.0%, same probe | power probe of run 4's tile | open |
| `batch_cycles` | at most 480 | 475 | bench, workload | met |
| `records_per_kcycle` | at least 4,000 | 4,000 | bench, workload | met |
| Coverage, lines and branches | at least 90% | passed at both levels | run 7 sign-off, landing run | met |
| Mutants | 26 of 30 and 14 of 20 | top 26 of 30 and 17 of 20; tile 27 of 30 (+1 equivalent) and 16 of 20 | landing run; tile also run 7 sign-off | met |
| Row channels | at most 12 um | 10.80 um each in the placed top | floorplan check, run 8 placement | met at placement |
| Cells | about 225,000 planned | 551,070 at synthesis (tile 64,114) | synthesis | planned size corrected in the plan |

The power ratios come from a probe of run 4's tile after its tree (before the
scan chains were regrouped), with estimated wires and the top simulated as
RTL. The project's power check does not yet build with the top's netlist. It
refuses a tile without a tree, and its idle window now opens in the bench.
Almost all of the idle power is the part of the tile's clock tree above the
clock gates.

Open items stand in `signoff/pending` with their figures.

## Layout

![Tile after routing](doc/images/sae_tile_final.png)

| Level | Outline | Utilization | Cells | Flops |
|---|---|---|---|---|
| `sae_tile` | 109.3 x 168.5 um | 57.8% at floorplan, 65% routed | 69,812 routed, without fillers | 16,701 |
| `sae` | 492.5 x 738.7 um | 54% placed, tiles and SRAMs at full area | 93,299 own after the first tree, 8 tiles, 24 SRAMs | 6,231 own |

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
| `make synth-tile`, `floorplan-tile`, `pdn-tile`, `place-tile`, `cts-tile`, `route-tile`, `final-tile` | One stage of the tile; the same with `-top` |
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
| `check-gating` | SLVT share and share of flops behind clock gates over all levels | pass, run 7 tile and run 8 top |
| `check-scanshift` | A pattern shifted through every chain of both levels' netlists | pass: tile's final netlist (run 7), top's tree database (run 8) with the tile netlists in it |
| `check-floorplan-figures` | Utilization as the specification defines it and the channels between tiles | pass: tile 57.8%, top 52.8%, channels 10.80 um |
| `check-clock` | Flat insertion delay and skew from `clk` to every flop and SRAM clock pin | fail: 1,071.8 ps and 336.5 ps (run 7 tile in run 8 top, top wires estimated) |
| `check-power` | Power at idle, quarter and full load from the bench's activity, and the two ratios | fails: its simulation does not build with the top's netlist (Verilator internal error); with the top as RTL a probe gave 16.3% and 45.0% |
| `check-timing` | Flat setup and hold across the top and its eight tiles, both corners and modes | fails: the top has no final database |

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
