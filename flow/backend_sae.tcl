# Top back-end settings by stage

# clock tree
# Clock nets on M6 and M7, where M7 is 3.8% used after the top's global route: on run
# 24's tree, global-route parasitics put the tile pins at 480.2 to 527.0 ps at SS against
# 535.6 to 589.9 ps with the clock on M4 to M7, and the top's latest register at 854.2 ps
# against 985.4 ps, with no overflow in either (runs, build with the scan_out buffers at
# their ports)
set clock_layers M6-M7
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_cluster_size 12
set clock_cluster_diameter 20
set clock_gate_cluster_size 8
set clock_gate_cluster_diameter 30
set clock_gate_master ICGx4_ASAP7_75t_L

# Clock gates whose registers spread wider than this (um) get one copy per region
set clock_gate_regions 80
set clock_largest_buffer BUFx24_ASAP7_75t_L
set clock_upsize_slew_ps 45
# Only nets that drive registers are split, so the register root and the trunks above
# the gates keep their delay (splitting those put the ungated registers 80 ps later in
# a trial). From 45 ps at placement, since routed slews read higher.
set clock_split_slew_ps 45
set clock_split_registers_only 1
# The builder's net repair again after the split pass (run 24's placement: clock-pin slew
# 106.1 ps against 131.6 ps at the worst corner, setup -126.4 ps against -177.7 ps at SS
# and hold +14.3 ps against -48.5 ps at FF after the stage's repair)
set clock_repair_after_split 1
# Registers that the builder hangs on a branch net move to a leaf buffer from 50 ps
set clock_register_slew_ps 50
set trim_register_delay 1

# Delay buffers of the tree on small buffers, sized back up where a chain runs late
set clock_delay_master BUFx2_ASAP7_75t_L
set clock_delay_restore {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_delay_late_ps 4
set delay_step_ps 25
set clock_target_ps 530

# The builder inserted 100 delay buffers to balance the gated branches in run 14, one of
# them where no row stood within the legalizer's default reach of 27 um (DPL-0036)
set clock_place_args {-max_displacement {200 100}}

# SRAMs that share a clock net with registers are hung on the register tree after it is built
set sram_masters {fakeram7_64x256}

# The tile clock pins get a trunk of their own after the register tree is built, and the
# top's register tree is delayed to trail them by the tile's own latency at SS: the
# tile's mean register arrival less the arrival at its clock pin, both at SS in the
# routed tile.
set tile_masters {sae_tile}
set tile_clock_latency_ps 280
set delay_buffer BUFx4_ASAP7_75t_L
set trunk_segment_um 150

# Request-port registers: their clock gates, and a buffer for each port's ungated
# registers, hang on a trunk of their own from the clock port (flow/cts_ports.tcl)
set clock_port_trunk {*u_req_port*}
set clock_port_buffer BUFx12_ASAP7_75t_L

# Slew repair at the tree stage sees signal wires at 0.250 fF/um, the bus capacitance
# that extraction gave long M6 nets in run 14 (1.37 times the kit's 0.173 on average,
# up to 1.56), with the kit's resistance; timing repair keeps the kit's values
set kit_wire_rc {3.23151E-02 1.73323E-01}
set repair_wire_rc {3.23151E-02 0.250}
set keep_repair_buffers 1

# timing repair
# Hold margin 15 ps: run 16 read FF hold 20 to 30 ps worse routed than at global route
set setup_margin 0
set hold_margin 15
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# global route
# Run 18 repaired slew here on 1.45 times the kit's layer capacitance, and hold with 50 ps
# of hold uncertainty on the SRAM clock pins, because run 17's routed tile clock pins
# arrived 59 to 89 ps earlier at FF than this stage's estimate and tile outputs into SRAM
# inputs then missed hold by 30.6 ps routed. Its global route took 3 h 6 min against run
# 17's 37 min without either (1,863 slew buffers, then hold repair on 3,496 endpoints,
# both on global-route parasitics). Since the routing ECO repairs slew and hold on
# extracted parasitics (run 20), this stage repairs on the kit's capacitance and the SDC's
# uncertainty alone. The same guard in the tree stage's hold repair, on placement
# parasitics, was tried on run 18's placement: 10,857 endpoints, 3,309 hold buffers, FF
# hold left at -50.9 ps with the guard and SS setup TNS from -838.9 to -3,552.0 ps, so it
# was not kept.
# M6 and M7 get their whole capacity, since the router asked for it (GRT-0704) in the
# M7-only trials of run 12
set signal_layers M2-M7
set layer_adjustments {M2 0.50 M3 0.40 M4 0.25 M5 0.20 M6 0.0 M7 0.0}

# Detailed routing starts only above these slacks at global route (setup at SS, hold at
# any corner). The top's first pass routes with setup still failing on clock-gate
# enables and tile outputs (-114 ps at global route in run 12) and four tile inputs
# short of hold at FF (-35.7 ps), so that it reaches GDS and sign-off. Both are
# listed misses.
set route_wns_floor_ps -300
set route_hold_floor_ps -60

# detailed route
set route_end_iteration 64

# final

# Fillers come in every Vt in use, since the taps are RVT and a gap next to one needs an RVT filler
set fill_masters {}
foreach vt {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
set write_views 0
set macro_gds [list $::env(BUILD)/sae_tile/final.gds]
set picture_width 480
