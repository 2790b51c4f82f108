# Urtite-SAE top level, scan shift mode

set_units -time ps -capacitance fF

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Every chain shifts and every clock gate is open in this mode
set_case_analysis 1 [get_ports scan_en]

# Drivers
# Views for the level above are written with sae_views set, because write_timing_model
# would add the clock driver's delay to every arc of the view.
if {![info exists ::sae_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {host_valid host_keep* host_data*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports req*_credit]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n presetn scan_in*}]

# Loads
set_load 5 [get_ports host_ready]
set_load 10 [get_ports {req*_valid req*_last req*_addr* req*_mask* req*_data*}]
set_load 5 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 5 [get_ports scan_out*]

# Budgets count from the mean clock arrival at the registers, once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Host stream
set_input_delay {*}$core -max 400 [get_ports {host_valid host_keep* host_data*}]
set_input_delay {*}$core -min 0 [get_ports {host_valid host_keep* host_data*}]
set_output_delay {*}$core -max 400 [get_ports host_ready]
set_output_delay {*}$core -min 0 [get_ports host_ready]

# Request ports
set_input_delay {*}$core -max 500 [get_ports req*_credit]
set_input_delay {*}$core -min 0 [get_ports req*_credit]
set_output_delay {*}$core -max 500 [get_ports {req*_valid req*_last req*_addr* req*_mask* req*_data*}]
set_output_delay {*}$core -min 0 [get_ports {req*_valid req*_last req*_addr* req*_mask* req*_data*}]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan
# The tester drives and strobes the chains with 2 ns of the 5 ns shift cycle each way
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 2000 $core_chain_in
set_input_delay {*}$core -min 0 $core_chain_in
set_output_delay {*}$core -max 2000 $core_chain_out
set_output_delay {*}$core -min 0 $core_chain_out
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[9]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[9]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[9]}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM Liberty is typical only, so its delays get 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram7_64x256]

# The tile's slow view also stands in for its typical one, so the tile is derated as a
# typical-only view. Before the tile has views there is nothing to derate.
# The view's clock to output tables hold the tile's latest arrivals, and the timer uses them for
# hold too. Against flat timing of run 7 in run 12 at SS, 0.83 still left 24 SRAM inputs up to
# 5 ps better through the view, and 0.80 left none.
set tile_views [get_lib_cells -quiet */sae_tile]
if {[llength $tile_views]} {
    set_timing_derate -cell_delay -early 0.80 $tile_views
    set_timing_derate -cell_delay -late 1.10 $tile_views
    set_timing_derate -cell_check -early 1.10 $tile_views
    set_timing_derate -cell_check -late 1.10 $tile_views
}

# Resets
# rst_n and presetn are asynchronous and only reach two-flop synchronizers in both domains.
# Bound them to one core cycle and leave out hold, which a synchronizer does not need.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
# The request and acknowledge toggles cross through two-flop synchronizers, and the address,
# write data and read data are held until the far side has seen the toggle. One core cycle
# bounds every crossing path, so held data settles before its synchronized toggle is used.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
# Hold across the crossing is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
