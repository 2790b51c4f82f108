# Global route and repair on its parasitics
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/backend_$level.tcl
set block [ord::get_db_block]
set summary $out/grt_summary.txt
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

# Slew repair, with the layer capacitance scaled where the settings give a scale: see
# slew_repair_capacitance_scale
proc repair_slew {} {
  global slew_repair_capacitance_scale
  if {[info exists slew_repair_capacitance_scale]} {
    scale_layer_capacitance $slew_repair_capacitance_scale
    estimate_parasitics -global_routing
  }
  repair_design -slew_margin 20 -cap_margin 10
  if {[info exists slew_repair_capacitance_scale]} {
    scale_layer_capacitance 1.0
    estimate_parasitics -global_routing
  }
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
tee -file $out/grt_global.txt {
  global_route -congestion_iterations 100 -allow_congestion -critical_nets_percentage 0 \
    -congestion_report_file $out/grt_congestion.rpt -verbose
}
set first_overflow [overflow $out/grt_global.txt]
if {$first_overflow < 0} {
  error "no congestion table in grt_global.txt, so the overflow is unknown"
}
estimate_parasitics -global_routing
report_slacks $summary "global route, overflow $first_overflow"
if {$first_overflow != 0} {
  write_db $out/grt.odb
  error "global route leaves $first_overflow overflow. The database is saved as grt.odb and the map\
    as grt_congestion.rpt."
}

# Repair on global-route parasitics
# The margin covers the gap between these parasitics and the extracted ones, which put
# one long net 4% over the slew limit
repair_slew
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/grt_congestion_design.rpt

estimate_parasitics -global_routing
# Where keep_repair_buffers is set, setup repair keeps the slew repair's buffers (run 14:
# 76 of 156 long nets were back over the repair's target after it removed buffers), and
# slew is repaired once more after timing repair
set keep [expr {[info exists keep_repair_buffers] && $keep_repair_buffers}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp {*}[expr {$keep ? {-skip_buffer_removal} : {}}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
if {$keep} {
  repair_slew
}
global_route -start_incremental
detailed_placement
tee -file $out/grt_global.txt -append {
  global_route -end_incremental -congestion_report_file $out/grt_congestion_timing.rpt -verbose
}
check_placement -verbose

set final_overflow [overflow $out/grt_global.txt]
estimate_parasitics -global_routing
report_slacks $summary "global route after repair, overflow $final_overflow"
report_cells $summary

# Figures for the detailed route's floors
set file [open $out/grt_slacks.txt w]
puts $file [list overflow $final_overflow {*}[corner_slacks]]
close $file
write_db $out/grt.odb
