# Top floorplan
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/scan.tcl

# Synthesis buffers go, placement repair buffers what it needs
remove_buffers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Macros by generate index
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {g_sub\\?\[([0-9]+)\\?\]\.u_tile$} $name -> index]} {
    dict set tiles $index $inst
  } elseif {[regexp {g_sub\\?\[([0-9]+)\\?\]\.u_sram_([0-9])\.} $name -> index slot]} {
    dict set srams $index $slot $inst
  }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 8} {
  error "expected 8 tiles and 8 groups of SRAMs, found [dict size $tiles] and [dict size $srams]"
}

set tile_master [$db findMaster sae_tile]
set sram_master [$db findMaster fakeram7_64x256]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Outline at the target utilization, tiles and SRAMs at full area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
# The die, not the core, is 1.5 times as tall as wide. A width on a 4.32 um step
# keeps the height on the 0.27 um row grid.
set core_area [expr {$cell_area / $utilization}]
set width [expr {4.32 * ceil((sqrt($core_area / $aspect) + 2 * $core_margin) / 4.32)}]
set height [expr {$aspect * $width}]
set core_width [expr {$width - 2 * $core_margin}]
set core_height [expr {$height - 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Rows of tiles, stacked with channels of at most row_channel_max and centred
set channel [expr {2.16 * floor(min($row_channel_max, ($core_height - 4 * $tile_height) / 3) / 2.16)}]
if {$channel < 2 * $macro_halo} {
  error "four rows of tiles do not fit in a core $core_height um tall"
}
set stack [expr {4 * $tile_height + 3 * $channel}]
set stack_bottom [expr {2.16 * round(($core_margin + ($core_height - $stack) / 2) / 2.16)}]

# Columns across a row, west to east
set free [expr {$core_width - 2 * $tile_width - 3 * $sram_width - 2 * $sram_gap}]
set west_tile_x [expr {$core_margin + $free * [dict get $strip_share west]}]
set column_a [expr {$west_tile_x + $tile_width + $free * [dict get $strip_share mux]}]
set column_b [expr {$column_a + $sram_width + $sram_gap}]
set column_c [expr {$column_b + $sram_width + $sram_gap}]
set east_tile_x [expr {$column_c + $sram_width + $free * [dict get $strip_share mux]}]

proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

# The MY copy shifts by half an M5 pitch so that its mirrored pins land on the top's tracks
proc put {inst x y orientation} {
  global dbu
  set master [$inst getMaster]
  set x [snap $x 0.048]
  if {$orientation eq "MY"} {
    set width [expr {[$master getWidth] / double($dbu)}]
    set shift [expr {fmod(0.024 - $width, 0.048)}]
    set x [expr {$x + ($shift < 0 ? $shift + 0.048 : $shift)}]
  }
  place_macro -macro_name [$inst getName] -location [list $x [snap $y 2.16]] -orientation $orientation -exact
}

# Row r holds subchannel 2r in the west (R0) and 2r+1 in the east (MY), row 0 at the north.
# SRAMs 0 and 1 stand against their tile's inner side with the pin edge (west in R0)
# facing it. Both third SRAMs share the middle column, each facing its own tile.
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$stack_bottom + (3 - $row) * ($tile_height + $channel)}]
  set lower [expr {$y + ($tile_height - 2 * $sram_height - $sram_gap) / 2}]
  set upper [expr {$lower + $sram_height + $sram_gap}]
  set west [expr {2 * $row}]
  set east [expr {2 * $row + 1}]

  put [dict get $tiles $west] $west_tile_x $y R0
  put [dict get $srams $west 0] $column_a $lower R0
  put [dict get $srams $west 1] $column_a $upper R0
  put [dict get $srams $west 2] $column_b $upper R0

  put [dict get $tiles $east] $east_tile_x $y MY
  put [dict get $srams $east 0] $column_c $lower MY
  put [dict get $srams $east 1] $column_c $upper MY
  put [dict get $srams $east 2] $column_b $lower MY
}

# Plain channels. Soft blockages keep logic out of the gaps between rows over the tile
# and SRAM columns, and still let repeaters and clock buffers in.
proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}
set stack_top [expr {$stack_bottom + $stack}]
set gaps [list [list $core_margin $stack_bottom] [list $stack_top [expr {$height - $core_margin}]]]
for {set row 0} {$row < 3} {incr row} {
  set top [expr {$stack_bottom + (3 - $row) * ($tile_height + $channel)}]
  lappend gaps [list [expr {$top - $channel}] $top]
}
set spans [list [list $west_tile_x [expr {$west_tile_x + $tile_width}]] \
  [list $column_a [expr {$column_c + $sram_width}]] \
  [list $east_tile_x [expr {$east_tile_x + $tile_width}]]]
foreach gap $gaps {
  foreach span $spans {
    set blockage [odb::dbBlockage_create $block [um [lindex $span 0]] [um [lindex $gap 0]] [um [lindex $span 1]] [um [lindex $gap 1]]]
    $blockage setSoft
  }
}

# Pins. Host stream and APB on the west edge, the host beat around the middle where
# the feeder sits, with clk and rst_n at its centre for the trunk.
set host [port_names {host_valid host_ready host_keep host_data}]
set half [expr {[llength $host] / 2}]
set west_middle [concat [lrange $host 0 [expr {$half - 1}]] [port_names {clk rst_n}] [lrange $host $half end]]
set apb [port_names {pclk presetn apb_*}]
set test [port_names {scan_en scan_in scan_out}]

set span [expr {$height / 3}]
place_edge $west_middle {M4 M6} west $span [expr {2 * $span}]
place_edge $apb {M4 M6} west [expr {2 * $span}] [expr {$height - $core_margin}]
place_edge $test {M4 M6} west $core_margin $span

# Request ports on the east edge in the band of the row that serves them, port 0 at the north
for {set row 0} {$row < 4} {incr row} {
  set bottom [expr {$stack_bottom + (3 - $row) * ($tile_height + $channel)}]
  set top [expr {$bottom + $tile_height}]
  set middle [expr {($bottom + $top) / 2}]
  foreach port [list [expr {2 * $row}] [expr {2 * $row + 1}]] low [list $middle $bottom] high [list $top $middle] {
    set names [port_names [list req${port}_credit req${port}_valid req${port}_last req${port}_addr req${port}_mask req${port}_data]]
    place_edge $names {M4 M6} east $low $high
  }
}

set leftover [unplaced_ports]
place_edge $leftover {M5 M7} south $core_margin [expr {$core_margin + 0.2 * [llength $leftover] + 0.2}]

# Taps, with rows cut around the macros
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Report
set report [open $out/floorplan.txt w]
puts $report [format "die           %.3f x %.3f um" $width $height]
puts $report [format "core          %.3f x %.3f um" $core_width $core_height]
puts $report [format "tile          %.3f x %.3f um" $tile_width $tile_height]
puts $report [format "row channel   %.2f um" $channel]
puts $report [format "strips        west %.1f, mux %.1f, east %.1f um" \
  [expr {$free * [dict get $strip_share west]}] [expr {$free * [dict get $strip_share mux]}] [expr {$free * [dict get $strip_share east]}]]
puts $report [format "area          %.1f um2 with tiles and SRAMs" $cell_area]
puts $report [format "utilization   %.1f%%" [expr {100 * $cell_area / ($core_width * $core_height)}]]
puts $report "ports placed by default: $leftover"
close $report
report_cells $out/floorplan.txt

write_db $out/floorplan.odb
