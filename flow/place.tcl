# Placement of either level
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
file delete $out/place_summary.txt

# Free the scan inputs from the shared tie, so the placer does not pull every flop to it
set tie [$block findInst scan_tie]
if {$tie ne "NULL"} {
  set tie_net [[$tie findITerm L] getNet]
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] ne $tie} {
      $iterm disconnect
    }
  }
}

# Global placement
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $layer_adjustment
set routability [expr {[info exists place_routability] && !$place_routability ? "" : "-routability_driven"}]
global_placement -density $place_density -timing_driven {*}$routability -pad_left 1 -pad_right 1

# Registers that a port budget wants at the edge. The placer pulls them towards the
# logic behind them, so after global placement they are moved beside their pins and
# detailed placement legalizes them. Timing-driven placement has already put buffers
# on the port nets, and the inverter that makes Q from QN or a reset gate may sit
# there too, so the path is followed through small cells to the flop.
proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc path_to_register {inst direction depth} {
  if {[is_flop $inst]} {
    return [list $inst]
  }
  if {$depth == 0 || [llength [$inst getITerms]] > 6} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {$direction eq "OUTPUT" && [$iterm isInputSignal]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set path [path_to_register [$other getInst] $direction [expr {$depth - 1}]]
          if {[llength $path]} {
            return [linsert $path 0 $inst]
          }
        }
      }
    }
    if {$direction eq "INPUT" && [$iterm isOutputSignal]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          set path [path_to_register [$other getInst] $direction [expr {$depth - 1}]]
          if {[llength $path]} {
            return [linsert $path 0 $inst]
          }
        }
      }
    }
  }
  return {}
}

if {[info exists edge_register_ports]} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach port [get_ports -quiet $edge_register_ports] {
    set bterm [$block findBTerm [get_full_name $port]]
    set direction [$bterm getIoType]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set path {}
    foreach iterm [$net getITerms] {
      if {($direction eq "OUTPUT") == [$iterm isOutputSignal]} {
        set path [path_to_register [$iterm getInst] $direction 8]
        if {[llength $path]} {
          break
        }
      }
    }
    set pin [$bterm getBBox]
    set x [expr {[$pin xMin] - round($edge_register_gap * $dbu)}]
    foreach inst $path {
      set x [expr {$x - [[$inst getMaster] getWidth]}]
      $inst setLocation $x [$pin yMin]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "edge registers moved: $moved"
}

# Scan chains
source $::env(FLOW_DIR)/stitch.tcl

# Repair
# Each data input gets a buffer of its own at its pin, since a beat bit fans out to
# several lanes inside
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# Detailed placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
report_cells $out/place_summary.txt

write_db $out/place.odb

# Reports at the slow corner, clocks ideal
estimate_parasitics -placement
set report $out/place_timing.txt
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner ss -group_path_count 300 -endpoint_path_count 1 -format summary > $out/place_paths.txt

tee -file $out/place_summary.txt -append -quiet {report_design_area}
tee -file $out/place_summary.txt -append -quiet {report_worst_slack -max -digits 1}
tee -file $out/place_summary.txt -append -quiet {report_tns -digits 1}

# Congestion from a trial global route, which is not saved
utl::teeFileBegin $out/place_route.txt
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $out/place_congestion.rpt -verbose
utl::teeFileEnd

# Picture of the placement
save_image -width 480 -display_option {Layers/* false} -display_option {Nets/* false} $out/place.full.png
