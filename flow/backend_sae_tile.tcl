# Tile back-end settings by stage

# clock tree
set clock_layers M4-M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_cluster_size 12
set clock_cluster_diameter 20
set clock_gate_cluster_size 8
set clock_gate_cluster_diameter 30

# Synthesis leaves ICGx1 at the head of every gated branch, which stretches the branch
# and its enable check. The four-wide gate has the same pins.
set clock_gate_master ICGx4_ASAP7_75t_L

# Delay buffers of the tree on a small buffer: the chains of the root buffer cost 0.56 mW
# per tile in every load
set clock_delay_master BUFx2_ASAP7_75t_L
set clock_delay_restore {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_delay_late_ps 4

# Clock nets whose loads see more slew than this at SS get the largest buffer, and
# those still above the second figure are split in two. The sign-off limit is 60 ps
# at the clock pins at typical. Routed, run 13 read 68.7 ps at SS at one register behind a
# net that the tree's estimate had kept under 60 ps (66.2 ps at typical in sign-off),
# so nets are split from 50 ps.
set clock_largest_buffer BUFx24_ASAP7_75t_L
set clock_upsize_slew_ps 45
set clock_split_slew_ps 50

# Mean arrival planned at SS: about 200 ps from the pin, and 40 ps more for the
# driving cell that the SDC puts on clk
set clock_target_ps 240

# Neither SRAMs nor hardened blocks sit inside the tile
set sram_masters {}
set tile_masters {}

# timing repair
# Extraction read a clock-gate enable 5 ps worse than global routing did
set setup_margin 10

# Flat timing across both levels reads hold inside a tile 4 to 6 ps worse than the tile alone
set hold_margin 10

# Hold repair may use the HB delay cells, which the session bars with the other *xp* cells
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# global route
set signal_layers M2-M5
set layer_adjustments {M2 0.50 M3 0.40 M4 0.25 M5 0.15}

# Detailed routing starts only above these slacks at global route (setup at SS, hold at
# any corner). The setup floor is wide because one clock-gate enable in the merger
# (u_merger.u_rank.word) misses by 50 to 80 ps whatever the tree, and needs an RTL fix.
set route_wns_floor_ps -100
set route_hold_floor_ps -20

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
set write_views 1
set macro_gds {}
set picture_width 480
