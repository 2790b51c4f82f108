# Urtite-SAE tile, hardened once and placed eight times in the top
include = "signoff/sae_tile.limits.toml"
design = "designs/sae_tile.json"

# The build whose databases are signed off (signoff run ... -D flow=build/other)
[vars]
flow = "build/flow"

[files]
synth = "$flow/sae_tile/synth.v"
odb = "$flow/sae_tile/final.odb"
gds = "$flow/sae_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sae_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sae_tile_shift.sdc"]

# The buffers sit at the top, but the tile is simulated inside the top's bench
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop for a scan flop and stitches the chains after synthesis, and the RTL ties scan_out low."

# Port budgets, derived from the top floorplan in the tile SDC
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n", "in_keep", "in_data", "flush"]
input_ns = [0.02, 0.2]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["req_credit"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["mrd_data"]
input_ns = [0.15, 0.4]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_en", "scan_in"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["req_valid", "req_last", "req_addr", "req_mask", "req_data", "in_room", "flush_done", "idle", "evt_*", "scan_out"]
output_ns = [-0.02, 0.3]
load_ff = 10

[[timing.port]]
name = ["fill_addr", "fill_data", "mrd_addr", "mwr_addr", "mwr_data"]
output_ns = [-0.02, 0.25]
load_ff = 10

[[timing.port]]
name = ["fill_en", "mrd_en", "mwr_en", "role_*"]
output_ns = [-0.02, 0.4]
load_ff = 10

[power]
workload = "test=workload"
