# Tile floorplan
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/scan.tcl

# Synthesis buffers go, placement repair buffers what it needs
remove_buffers

# Size from the scan netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$cell_area / $utilization}]

# Height from the top's row pitch. The die is written with margins, so iterate once.
set tile_die $core_area
foreach pass {1 2} {
  set top_core [expr {(8 * $tile_die + $sram_area_um2 + $top_own_area_um2) / $top_utilization}]
  set top_height [expr {sqrt($top_aspect * $top_core)}]
  set height [expr {2.16 * floor(($top_height / 4 - $row_channel_um) / 2.16)}]
  set core_height [expr {$height - 2 * $core_margin_y}]
  set width [expr {0.432 * ceil(($core_area / $core_height + 2 * $core_margin_x) / 0.432)}]
  if {[info exists die_width]} {
    set width $die_width
  }
  set tile_die [expr {$width * $height}]
}
set core_used [expr {$cell_area / (($width - 2 * $core_margin_x) * $core_height)}]
puts [format "tile die %.3f x %.3f um, %.0f um2, scan netlist at %.1f%% of the core" \
  $width $height $tile_die [expr {100 * $core_used}]]
if {$core_used > $utilization + 0.02} {
  error [format "the fixed width leaves the scan netlist at %.1f%% of the core" [expr {100 * $core_used}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# Pins
# The beat and the request port share the north edge bit by bit, spread evenly over
# its whole width. The tile is placed both R0 and MY, and with one bus on each half
# the mirrored copy would send its requests east over its own beat pins.
set beat [port_names {in_keep in_data flush in_room evt_* idle flush_done}]
set request [port_names {req_credit req_valid req_last req_addr req_mask req_data}]
set north {}
set taken_beat 0
set taken_request 0
while {$taken_beat + $taken_request < [llength $beat] + [llength $request]} {
  set beat_front [expr {($taken_beat + 0.5) / [llength $beat]}]
  set request_front [expr {($taken_request + 0.5) / [llength $request]}]
  if {$taken_request == [llength $request] || ($taken_beat < [llength $beat] && $beat_front <= $request_front)} {
    lappend north [lindex $beat $taken_beat]
    incr taken_beat
  } else {
    lappend north [lindex $request $taken_request]
    incr taken_request
  }
}
place_edge $north M5 north 1.0 [expr {$width - 1.0}]

# Memory ports face the SRAM strip. Bit b of every port sits together,
# so the strip's multiplexer for that bit stays local. Addresses and roles go in the middle.
set control [port_names {fill_en fill_addr mrd_en mrd_addr mwr_en mwr_addr role_*}]
set lower {}
set upper {}
for {set bit 0} {$bit < 256} {incr bit} {
  set group [list "mrd_data\[$bit\]" "fill_data\[$bit\]" "mwr_data\[$bit\]"]
  if {$bit < 128} {
    lappend lower {*}$group
  } else {
    lappend upper {*}$group
  }
}
place_edge [concat $lower $control $upper] M4 east 1.0 [expr {$height - 1.0}]

# The clock trunk and reset come up the channel below the row. The middle of the
# south edge is the same point in the R0 and MY copies.
set south [port_names {scan_in rst_n clk scan_en scan_out}]
set middle [expr {$width / 2}]
place_edge $south M5 south [expr {$middle - 0.048 * [llength $south]}] [expr {$middle + 0.048 * [llength $south]}]

set unplaced [unplaced_ports]
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

# Taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# Report
set report [open $out/floorplan.txt w]
puts $report [format "die           %.3f x %.3f um" $width $height]
puts $report [format "core          %.3f x %.3f um" [expr {$width - 2 * $core_margin_x}] $core_height]
puts $report [format "cell area     %.1f um2" $cell_area]
puts $report [format "utilization   %.1f%%" [expr {100 * $cell_area / (($width - 2 * $core_margin_x) * $core_height)}]]
puts $report [format "top estimate  %.1f x %.1f um" [expr {$top_height / $top_aspect}] $top_height]
close $report
report_cells $out/floorplan.txt

write_db $out/floorplan.odb
