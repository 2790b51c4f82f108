# Fill and detailed route on the global-routed database
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/backend_$level.tcl
set block [ord::get_db_block]
set summary $out/route_summary.txt
file delete $summary

set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed routing only on a clean global route whose timing is nearly met
set figures [read [open $out/grt_slacks.txt]]
set final_overflow [dict get $figures overflow]
set setup [lindex [dict get $figures ss] 0]
set hold [tcl::mathfunc::min {*}[lmap name $corners {lindex [dict get $figures $name] 2}]]
if {$final_overflow != 0 || $setup < $route_wns_floor_ps || $hold < $route_hold_floor_ps} {
  error [format "global route ends with overflow %d, setup WNS %.1f ps at SS and hold WNS %.1f ps.\
    Detailed routing was not started." \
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
