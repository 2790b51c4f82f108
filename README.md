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

The design is **not signed off**. Both levels are synthesized and placed at
full size and 1.0 GHz, and the testbench passes on the RTL. The tile has a
clock tree and a global route with no overflow; its detailed route was
stopped unconverged (about 12,100 violations). Routing, GDS and the whole
sign-off run are the next work.

## Targets and results

Placement figures come from commit 789e42f, the clock-tree and route
figures of the tile from commit 6e0f0e0 (same RTL), and the bench and mutant
figures from the landing run of the commit that carries this README. The
runs are described in `runs/`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS with 5% OCV, tile | met | +20.7 ps placed (ideal clocks); -43.3 ps at global route after repair (6e0f0e0) | runs 5 and 4 | open |
| Setup at SS with 5% OCV, top | met | +14.2 ps placed (ideal clocks); trial global route 704 overflows | run 6 | open |
| Hold at SS and FF, tile | met | +17.3 ps (SS), +9.7 ps (FF) at global route | run 4 | open, not extracted |
| Clock insertion delay, flat | at most 590 ps, skew 100 ps | tile tree alone 263 to 354 ps at SS (budget about 200 ps); flat not measured | run 4 | open |
| SLVT share | at most 32% | 2.5% tile, 2.3% top (placed) | placement | met at placement |
| Flops behind clock gates | at least 90% | 98.3% over both levels (139,839 flops) | placement | met at placement |
| Idle power | at most 15% of full load | not measured | | open |
| Quarter-load power | at most 40% of full load | not measured | | open |
| Static IR drop | 3% per rail (tile 1%, top 2%) | not measured | | open |
| `batch_cycles` | at most 480 | 475 | bench, workload | met |
| `records_per_kcycle` | at least 4,000 | 4,000 | bench, workload | met |
| Coverage, lines and branches | at least 90% | passed at both levels | first mutant run | met |
| Mutants | 26 of 30 and 14 of 20 | top 26 of 30 and 17 of 20; tile 27 of 30 (+1 equivalent) and 16 of 20 | landing run | met |
| Row channels | at most 12 um | 10.80 um each at the floorplan (b1b82df); the last placed top had 10.80, 12.96, 10.80 um | floorplan check | open until a placed top is checked |
| Cells | about 225,000 planned | 551,070 at synthesis (tile 64,114) | synthesis | planned size corrected in the plan |

Open items stand in `signoff/pending` with their figures.

## Layout

| Level | Outline | Utilization | Cells placed | Flops |
|---|---|---|---|---|
| `sae_tile` | 109.3 x 168.5 um | 57.8% at floorplan | 64,319 | 16,701 |
| `sae` | 492.5 x 738.7 um | 52.8% with tiles and SRAMs | 89,570 own, 8 tiles, 24 SRAMs | 6,231 own |

## Building and testing

The tools are the ones installed on the build machine: Yosys (with
`read_slang`), OpenROAD, Verilator 5, Icarus Verilog, KLayout, the ASAP7 kit
and OpenROAD-flow-scripts' ASAP7 platform under `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off and is needed for `make
test` and every sign-off target.

| Command | What it does |
|---|---|
| `make test` | The landing checks: bench, coverage and mutants at both levels, the tile through placement with its floorplan and scan targets, and early sign-off of both levels. About 20 minutes |
| `make place` | Both levels through placement (`make tile`, `make top` for one) |
| `make synth-tile`, `floorplan-tile`, `pdn-tile`, `place-tile`, `abstract-tile` | One stage of the tile; the same with `-top` |
| `make check-floorplan-tile`, `check-floorplan-top` | Floorplan and scan targets of a placed level |

Stages rerun when the content of their inputs changes. Outputs go to
`build/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench, SRAM model and unit testbenches |
| `model/` | Reference model |
| `tests/cases/` | Directed cases written by the model, with their generator |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Synthesis, scan, floorplan, power grid and placement scripts |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Plan, interface, tile internals, integration notes, design review |
| `runs/` | Run table and run records |
