# Global route, repair on its parasitics, fill and detailed route
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/backend_$level.tcl
set block [ord::get_db_block]
set summary $out/route_summary.txt
file delete $summary

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clocks go propagated ahead of the estimate, which leaves ideal clock nets without wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Setup and hold by corner, in ps
proc corner_slacks {} {
  set slacks {}
  foreach name $::corners {
    set corner [sta::find_scene $name]
    dict set slacks $name [list \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
  return $slacks
}

proc report_slacks {file title} {
  set report [open $file a]
  puts $report "\n$title"
  dict for {name values} [corner_slacks] {
    puts $report [format "  %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" $name {*}$values]
  }
  close $report
}

# Total overflow from the last congestion table in a global route log. The table is
# printed only with -verbose.
proc overflow {file} {
  set total -1
  set log [open $file]
  foreach line [split [read $log] \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> count]} {
      set total $count
    }
  }
  close $log
  return $total
}

# Global route
pin_access
tee -file $out/route_global.txt {
  global_route -congestion_iterations 100 -allow_congestion -critical_nets_percentage 0 \
    -congestion_report_file $out/route_congestion.rpt -verbose
}
set first_overflow [overflow $out/route_global.txt]
if {$first_overflow < 0} {
  error "no congestion table in route_global.txt, so the overflow is unknown"
}
estimate_parasitics -global_routing
report_slacks $summary "global route, overflow $first_overflow"
if {$first_overflow != 0} {
  write_db $out/grt.odb
  error "global route leaves $first_overflow overflow. The database is saved as grt.odb and the map\
    as route_congestion.rpt. Detailed routing was not started."
}

# Repair on global-route parasitics
# The margin covers the gap between these parasitics and the extracted ones, which put
# one long net 4% over the slew limit
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
tee -file $out/route_global.txt -append {
  global_route -end_incremental -congestion_report_file $out/route_congestion_timing.rpt -verbose
}
check_placement -verbose

set final_overflow [overflow $out/route_global.txt]
estimate_parasitics -global_routing
report_slacks $summary "global route after repair, overflow $final_overflow"
report_cells $summary
write_db $out/grt.odb

# Detailed routing only on a clean global route whose timing is nearly met
set setup [lindex [dict get [corner_slacks] ss] 0]
set hold [tcl::mathfunc::min {*}[lmap {name values} [corner_slacks] {lindex $values 2}]]
if {$final_overflow != 0 || $setup < $route_wns_floor_ps || $hold < $route_hold_floor_ps} {
  error [format "global route ends with overflow %d, setup WNS %.1f ps at SS and hold WNS %.1f ps.\
    Detailed routing was not started, and grt.odb holds the global-routed database." \
    $final_overflow $setup $hold]
}

# Fill
# Fillers and decaps go in before detailed routing, because a decap placed next to
# finished wires can break M1 spacing
filler_placement $fill_masters
check_placement
global_connect

# Detailed route
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]

# Antennas, where the technology has rules (ASAP7 has none)
set antennas [check_antennas -report_file $out/route_antennas.txt]
if {$antennas} {
  remove_fillers
  repair_antennas -iterations 5
  filler_placement $fill_masters
  global_connect
  detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $out/route_antennas.txt]
}

global_connect
set report [open $summary a]
puts $report "\ndetailed route"
puts $report "  violations $violations"
puts $report "  antenna violations $antennas"
close $report
tee -file $summary -append -quiet {report_design_area}
if {$violations} {
  utl::warn FLW 2 "detailed routing ends with $violations violations, listed in route_drc.rpt"
}
write_db $out/route.odb
