# Slew and hold buffers on the routed database, legalized and routed incrementally
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/backend_$level.tcl
source $::env(FLOW_DIR)/rvt.tcl
set block [ord::get_db_block]
set summary $out/eco_summary.txt
set step $::env(ECO_STEP)

# Extraction drops the router's patches from the session that runs it, so it runs in
# a session that writes only the SPEF
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/eco_route.spef
  exit
}

if {![info exists eco_repairs]} {
  set eco_repairs {design hold}
}
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 10
}
if {![info exists eco_cap_margin]} {
  set eco_cap_margin 10
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin
}
if {![info exists eco_route_iterations]} {
  set eco_route_iterations $route_end_iteration
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# Slew violators at one corner: count and worst slew in ps
proc slew_violators {corner} {
  set file $::out/eco_slew_$corner.txt
  report_check_types -max_slew -violators -scenes $corner -digits 1 -no_line_splits > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count 0
  set worst 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> slew]} {
      incr count
      set worst [expr {max($worst, $slew)}]
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed line in $file: $line"
    }
  }
  return [list $count $worst]
}

proc report_figures {title} {
  report_slacks $::summary $title
  set report [open $::summary a]
  foreach corner $::corners {
    puts $report [format "  %s slew violators %d, worst %.1f ps" $corner {*}[slew_violators $corner]]
  }
  close $report
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

if {$step eq "place"} {
  # Extracted parasitics of the routed database
  set start [clock seconds]
  exec env ECO_STEP=extract openroad -no_init -exit $::env(FLOW_DIR)/eco_route.tcl > $out/eco_extract.log 2>@1
  foreach corner $corners {
    read_spef -corner $corner $out/eco_route.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  report_figures "routed, extracted"

  # Placement and connections as routed
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  set connections {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connections [$net getName] [net_pins $net]
    }
  }

  # The placement's fanout limit stands unless the ECO has its own. On a database placed
  # without that limit, repair would split every wide net and reroute thousands of them.
  if {[info exists eco_max_fanout]} {
    set_max_fanout $eco_max_fanout [current_design]
  }

  # Repairs
  # New nets have no parasitics until the next extraction (EST-0027), so the margins stand
  # in for their wires
  remove_fillers
  set cells_routed [llength [$block getInsts]]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  if {"design" in $eco_repairs} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }
  if {"hold" in $eco_repairs} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
  }
  set cells_added [expr {[llength [$block getInsts]] - $cells_routed}]
  report_figures "after repair, new nets without wires"

  # Only new and resized cells are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Nets whose pins changed or moved lose their wires
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
      dict set changed $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set touched [expr {![dict exists $connections [$net getName]]
      || [dict get $connections [$net getName]] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$touched} {
        break
      }
      set touched [dict exists $changed [[$iterm getInst] getName]]
    }
    if {$touched} {
      incr rerouted
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental

  # Fillers go back before routing, as in the route stage
  filler_placement $fill_masters
  check_placement
  global_connect

  set report [open $summary a]
  puts $report "\nrouting ECO ([join $eco_repairs {, }])"
  puts $report [format "  %d cells added, %d new or changed, %d nets to route again, placed in %.1f min" \
    $cells_added [dict size $changed] $rerouted [expr {([clock seconds] - $start) / 60.0}]]
  close $report
  write_db $out/eco_placed.odb
  exit
}

# Detailed route
# A pin left without an access point (DRT-1231) can stop the router on a net that was
# not touched. That net loses its wires too and the router runs once more.
if {$step eq "route"} {
  set start [clock seconds]
  set retried 0
  while {[catch {detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter $eco_route_iterations \
      -drc_report_iter_step 10 -verbose 1} message]} {
    set stuck {}
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [$block findITerm $word] ne "NULL"} {
        set net [[$block findITerm $word] getNet]
      }
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $stuck} {
        lappend stuck $net
      }
    }
    if {$retried || ![string match *DRT-1231* $message] || ![llength $stuck]} {
      error "detailed route of the ECO failed: $message"
    }
    utl::warn FLW 3 "DRT-1231 on [llength $stuck] nets, whose wires go before the router runs again"
    foreach net $stuck {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set retried 1
  }
  set violations [drt::detailed_route_num_drvs]
  global_connect

  # Every signal net with two pins or more must carry wires
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }

  set report [open $summary a]
  puts $report [format "  detailed route %.1f min, violations %d, unrouted nets %d" \
    [expr {([clock seconds] - $start) / 60.0}] $violations [llength $unrouted]]
  close $report
  if {$violations || [llength $unrouted]} {
    error "the routing ECO leaves $violations violations (eco_route_drc.rpt) and [llength $unrouted]\
      unrouted nets ([lrange $unrouted 0 9]). eco_route.odb was not written."
  }
  write_db $out/eco_route.odb
  exit
}
