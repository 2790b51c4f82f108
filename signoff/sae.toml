# Urtite-SAE top level
include = "signoff/sae.limits.toml"
design = "design.json"

# The top's layout holds eight tiles and 24 SRAMs, so every tool gets three times its time-out
patience = 3

# The build whose databases are signed off (signoff run ... -D flow=build/other)
[vars]
flow = "build/flow"

[files]
synth = "$flow/sae/synth.v"
odb = "$flow/sae/final.odb"
gds = "$flow/sae/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sae_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# The tile's flow writes slow and fast views only, so the slow view stands in for the
# typical one, and the SDC derates the tile by 10% like any typical-only view.
[[macro]]
name = "sae_tile"
lef = "$flow/sae_tile/final_views/sae_tile.lef"
gds = "$flow/sae_tile/final.gds"
lib = { slow = "$flow/sae_tile/final_views/sae_tile_ss.lib", typical = "$flow/sae_tile/final_views/sae_tile_ss.lib", fast = "$flow/sae_tile/final_views/sae_tile_ff.lib" }
report = "build/signoff/sae_tile/report.json"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "The APB slave launches an access from its setup phase and answers apb_pready from a flop, so the enable phase carries no information (RTL of sae_apb)."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop for a scan flop and stitches the chains after synthesis, and the RTL ties scan_out low."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "Both resets are asynchronous pins. Each one enters a two-flop synchronizer in each clock domain and acts as a synchronous reset after it. The scan flops mux inside the cell, so the same structure holds in shift."

# APB crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle*"]
reason = "The APB request toggle enters the core domain through the two-flop synchronizer u_request_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge_toggle*"]
reason = "The core acknowledge toggle enters the APB domain through the two-flop synchronizer u_acknowledge_sync."

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_write*", "u_apb.access_addr*", "u_apb.access_wdata*"]
reason = "Address, write data and write flag are loaded at launch and held in pclk flops until the acknowledge returns. The core uses them only while the synchronized request differs from its acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_rdata*", "u_apb.held_error*"]
reason = "Read data and error are held in clk flops once the access is performed. The APB side loads them only when the synchronized acknowledge completes the access."

# Port budgets that the specification leaves to the implementation
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n", "presetn"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"

# The chains carry data only in shift. In func their pins get a nominal budget.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Shift mode keeps the functional budgets of the other ports
[[timing.port]]
name = ["host_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["req*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[power]
workload = "test=workload"
