# Urtite-SAE tile, scan shift mode

set_units -time ps -capacitance fF

# Clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Mode
# Every chain shifts and every clock gate is open in this mode
set_case_analysis 1 [get_ports scan_en]

# Drivers
# Views for the top are written with sae_views set, because write_timing_model would add
# the clock driver's delay (about 25 ps) to every arc of the view.
if {![info exists ::sae_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n in_keep* in_data* flush req_credit mrd_data*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports scan_in*]

# Loads
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers. The top clocks its own
# flops and SRAMs at the tiles' arrival, and we allow 50 ps for the difference. Every
# output holds for 30 ps after that arrival (-min -20 ps), which covers 10 ps of outside
# hold and 10 ps of arrival. The SRAM's 55 ps hold is met by the top's mux path on top.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Beat, flush and reset
# The per-tile register beside the tile gives 50 ps clock to output, then 50 ps of wire
# and repeater to the north pins and 50 ps of arrival, rounded up to 200 ps. The minimum
# is that register's clock to output at FF (25 ps, 24 ps derated) less 4 ps, so the
# broadcast stays out of hold repair as long as the register clocks with the intake.
set_input_delay {*}$core -max 200 [get_ports {rst_n in_keep* in_data* flush}]
set_input_delay {*}$core -min 20 [get_ports {rst_n in_keep* in_data* flush}]

# Request port, room and status
# The request and credit registers sit in the east strip and the feeder in the west, so
# the far tile of a row reaches them across it (about 250 um of M6, 120 ps with a
# repeater). With 50 ps clock to output or 25 ps setup and 50 ps of arrival, 300 ps.
set_input_delay {*}$core -max 300 [get_ports req_credit]
set_input_delay {*}$core -min 0 [get_ports req_credit]
set_output_delay {*}$core -max 300 [get_ports {req_valid req_last req_addr* req_mask* req_data*}]
set_output_delay {*}$core -min -20 [get_ports {req_valid req_last req_addr* req_mask* req_data*}]
set_output_delay {*}$core -max 300 [get_ports {in_room flush_done idle evt_*}]
set_output_delay {*}$core -min -20 [get_ports {in_room flush_done idle evt_*}]

# Buffer read data
# SRAM clock to output is 218 ps typical, 240 ps with 10%. The 3:1 mux adds 60 ps, the
# wire 50 ps and the arrival 50 ps, so 400 ps. The early side is 196 ps of SRAM and
# 28 ps of mux at FF, less the 50 ps, rounded down to 150 ps.
set_input_delay {*}$core -max 400 [get_ports mrd_data*]
set_input_delay {*}$core -min 150 [get_ports mrd_data*]

# Buffer addresses and write data
# 3:1 mux (60 ps), wire to the SRAM pins (50 ps), SRAM setup (55 ps with 10%) and
# 50 ps of arrival make 215 ps, rounded up to 250 ps.
set_output_delay {*}$core -max 250 [get_ports {fill_addr* fill_data* mrd_addr* mwr_addr* mwr_data*}]
set_output_delay {*}$core -min -20 [get_ports {fill_addr* fill_data* mrd_addr* mwr_addr* mwr_data*}]

# Buffer enables and roles
# These also drive the select tree of the 256-bit muxes (about 90 ps) and the SRAM clock
# gates, whose 45 ps setup counts from a clock about 50 ps ahead of the SRAM pin. With the
# mux, wire and arrival that is about 350 ps, so 400 ps.
set_output_delay {*}$core -max 400 [get_ports {fill_en mrd_en mwr_en role_*}]
set_output_delay {*}$core -min -20 [get_ports {fill_en mrd_en mwr_en role_*}]

# Scan
set_input_delay {*}$core -max 300 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min -20 [get_ports scan_out*]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
