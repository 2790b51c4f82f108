# Slew and hold buffers on the routed database, legalized and routed incrementally
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/backend_$level.tcl
if {[file exists $::env(FLOW_DIR)/eco_$level.tcl]} {
  source $::env(FLOW_DIR)/eco_$level.tcl
}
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
if {![info exists eco_slew_buffer]} {
  set eco_slew_buffer BUFx6f_ASAP7_75t_L
}
if {![info exists eco_skew_steps]} {
  set eco_skew_steps 3
}
if {![info exists eco_cap_margin]} {
  set eco_cap_margin 10
}
if {![info exists eco_setup_margin]} {
  set eco_setup_margin $setup_margin
}
if {![info exists eco_skew_margin]} {
  set eco_skew_margin $eco_setup_margin
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin
}
if {![info exists eco_port_window_ps]} {
  set eco_port_window_ps 25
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

# Nets whose slew repair left them over the limit get a buffer at their driver, which
# then drives the net's wire and loads. Run 18's last violators were driven by a tile's
# output pin, which cannot be resized, or by small inverters across 100 um and more;
# repair_design had left them as they were.
proc buffer_slew_violators {} {
  global eco_slew_buffer
  set block [ord::get_db_block]
  set done {}
  foreach corner $::corners {
    slew_violators $corner
    set handle [open $::out/eco_slew_$corner.txt]
    set text [read $handle]
    close $handle
    foreach line [split $text \n] {
      if {![regexp {^\s*(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> name term]} {
        continue
      }
      set inst [$block findInst [regsub -all {[][]} $name {\\&}]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
        error "slew violator $name/$term is not in the database"
      }
      set net [[$inst findITerm $term] getNet]
      if {[dict exists $done [$net getName]]} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [llength [$net getBTerms]]} {
        error "net [$net getName] of slew violator $name/$term has no cell output as its driver"
      }
      lassign [$driver getAvgXY] found x y
      if {!$found} {
        set box [[$driver getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
          lappend loads [sta::find_pin [$iterm getName]]
        }
      }
      set dbu [$block getDbUnitsPerMicron]
      # Named here: without a name, the command stopped the session (signal 11) on a net
      # with one load
      set tag eco_slew_[dict size $done]
      insert_buffer -buffer_cell $eco_slew_buffer -net [sta::find_net [$net getName]] -load_pins $loads \
        -buffer_name $tag -net_name ${tag}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      dict set done [$net getName] 1
      utl::info FLW 4 "slew violator $name/$term: buffer $eco_slew_buffer at the driver [$driver getName]"
    }
  }
  set report [open $::summary a]
  puts $report "  [dict size $done] nets of slew violators buffered at their drivers"
  close $report
}

# Useful skew for the enables of clock gates: where a setup path at SS ends on a clock
# gate's enable with less than eco_skew_margin of slack, a delay buffer goes ahead of
# that gate's clock pin, up to eco_skew_steps buffers a gate. Run 18's last setup misses
# ran from registers at the end of the top's register tree (847 ps at SS) into the
# enables of regional gate copies on the early trunk (600 ps), across the die on SLVT
# cells. A buffer is kept only if the endpoint gains, setup at SS gets no worse, and hold
# at each corner stays at its floor (its worst slack, or 0 where that was met), so the
# gate's registers pay for it only where they had slack. It runs ahead of setup repair,
# whose new nets have no wires yet: in the first ECO of run 18, enables that setup repair
# and these buffers had brought to +3.5 to +26.2 ps read -8.9 to -26.5 ps once routed
# and extracted, hence a margin of the same size.
#
# Where eco_skew_keep_latest is set, a buffer is also taken out if any sink below the gate
# then arrives later at SS than the latest register or SRAM clock pin of the level did
# before the first buffer: in run 20 two buffers ahead of the clock gate of the latest
# SRAM moved the flat insertion delay from 785.2 to 846.7 ps.
proc worst_ps {corner type} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $type]}]
}

proc endpoint_ps {pin} {
  set ends [find_timing_paths -path_delay max -scenes ss -to $pin -endpoint_path_count 1]
  return [expr {[llength $ends] ? 1e12 * [[lindex $ends 0] slack] : 1e9}]
}

# Latest rising arrival (ps) over all scenes at the given sta pins, and the pin
proc latest_clock_arrival {pins} {
  set latest -1e9
  set where ""
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![string match "*(clock prop)*" [$path tag]]} {
      continue
    }
    set ps [expr {[$path arrival] * 1e12}]
    if {$ps > $latest} {
      set latest $ps
      set where [get_full_name $pin]
    }
  }
  return [list $latest $where]
}

# Clock pins of the registers and SRAMs of the level, clock gates left out
proc level_clock_sinks {} {
  global sram_masters
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  if {[info exists sram_masters]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] in $sram_masters} {
        lappend sinks [sta::find_pin [[$inst findITerm clk] getName]]
      }
    }
  }
  return $sinks
}

# Sinks below a clock gate: its output net, followed through buffers and inverters
proc gate_sinks {inst} {
  set sinks {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$load getMaster] getName]]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend sinks [sta::find_pin [$iterm getName]]
      }
    }
  }
  return $sinks
}

proc delay_gate_clocks {} {
  global eco_skew_margin eco_skew_steps delay_buffer
  set block [ord::get_db_block]
  set kept 0
  set tried {}
  set cap ""
  if {[info exists ::eco_skew_keep_latest] && $::eco_skew_keep_latest} {
    lassign [latest_clock_arrival [level_clock_sinks]] cap cap_pin
    if {$cap_pin eq ""} {
      error "no register or SRAM clock pin of the level has a propagated clock arrival"
    }
    set report [open $::summary a]
    puts $report [format "  latest clock sink before delay buffers: %.1f ps at %s" $cap $cap_pin]
    close $report
  }
  while 1 {
    set target ""
    foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack] {
      if {1e12 * [$path_end slack] >= $eco_skew_margin} {
        break
      }
      set pin [[$path_end path] pin]
      set name [get_full_name $pin]
      if {![regexp {^(.*)/ENA$} $name]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      if {[dict exists $tried [$inst getName]] && [dict get $tried [$inst getName]] >= $eco_skew_steps} {
        continue
      }
      set target $inst
      set endpoint $pin
      break
    }
    if {$target eq ""} {
      break
    }
    dict incr tried [$target getName]
    set before [endpoint_ps $endpoint]
    set setup_floor [worst_ps ss max]
    set floors {}
    foreach corner $::corners {
      dict set floors $corner [expr {min(0.0, [worst_ps $corner min])}]
    }
    set clock [$target findITerm CLK]
    set original [$clock getNet]
    set tag eco_skew_$kept
    insert_buffer -buffer_cell $delay_buffer -load_pins [list [sta::find_pin [$clock getName]]] \
      -buffer_name $tag -net_name ${tag}_net \
      -location [list [expr {double([[$target getBBox] xMin]) / [$block getDbUnitsPerMicron]}] \
                      [expr {double([[$target getBBox] yMin]) / [$block getDbUnitsPerMicron]}]]
    set added [$clock getNet]
    set buffer ""
    foreach iterm [$added getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || $added eq $original} {
      error "no delay buffer came ahead of [$clock getName]"
    }
    set after [endpoint_ps $endpoint]
    set keep [expr {$after > $before + 1.0 && [worst_ps ss max] >= min($setup_floor, $after)}]
    foreach corner $::corners {
      if {[worst_ps $corner min] < [dict get $floors $corner]} {
        set keep 0
      }
    }
    set latest ""
    if {$cap ne ""} {
      set latest [lindex [latest_clock_arrival [gate_sinks $target]] 0]
      if {$latest > $cap} {
        set keep 0
      }
    }
    utl::info FLW 5 [format "delay buffer ahead of %s: enable slack %.1f to %.1f ps%s, %s" \
      [$clock getName] $before $after \
      [expr {$latest eq "" ? "" : [format ", latest sink %.1f ps" $latest]}] \
      [expr {$keep ? "kept" : "taken out"}]]
    if {$keep} {
      incr kept
    } else {
      $clock disconnect
      $clock connect $original
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $added
      dict set tried [$target getName] $eco_skew_steps
    }
  }
  set report [open $::summary a]
  puts $report "  $kept delay buffers ahead of clock-gate clock pins, on [dict size $tried] gates tried"
  close $report
}

# Port registers that the clock tree left early get delay buffers ahead of their clock
# pins. Port budgets count from the mean clock arrival of the port registers, which the
# specification holds within 50 ps. Run 25 hung the host-port keep registers and
# host_ready on the ungated tree at 562 to 601 ps (SS, halfway between early and late
# arrival), while the host data registers behind their lane gates and the request ports
# came at a mean of 692 ps. Registers that end a timed path from an input or start one to
# an output, clocked by clk and more than eco_port_window_ps ahead of that mean, are
# grouped by clock net, and each group gets a chain of delay buffers of its own.
proc arrival_mid_ps {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk ss]} {
    return ""
  }
  return [expr {1e12 * [dict get $found clk ss]}]
}

proc port_register_pins {} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -scenes ss -from [all_inputs -no_clocks] \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path_end is_path_delay] || ![$path_end is_check]} {
      continue
    }
    set clock_pin [sta::find_pin [get_full_name [get_cells -of_objects [[$path_end path] pin]]]/CLK]
    if {$clock_pin ne "NULL"} {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  set outputs {}
  foreach path_end [find_timing_paths -path_delay max -scenes ss -to [all_outputs] -group_path_count 100000 \
      -endpoint_path_count 1] {
    if {![$path_end is_path_delay]} {
      lappend outputs [[$path_end path] pin]
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
      dict set found [get_full_name $pin] $pin
    }
  }
  set pins {}
  dict for {name pin} $found {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[arrival_mid_ps $pin] ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

proc delay_port_registers {} {
  global eco_port_window_ps delay_buffer delay_step_ps
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [port_register_pins]
  if {![llength $pins]} {
    error "no clk port register has a propagated clock arrival"
  }
  set inserted 0
  set delayed {}
  for {set round 0} {$round < 4} {incr round} {
    set arrivals [lmap pin $pins {arrival_mid_ps $pin}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {!$round} {
      set first [format "%d port registers at %.1f to %.1f ps, mean %.1f ps" [llength $pins] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
    }

    # Early registers by clock net
    set groups {}
    foreach pin $pins arrival $arrivals {
      if {$arrival < $mean - $eco_port_window_ps} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin $arrival $inst]
      }
    }
    if {![dict size $groups]} {
      break
    }
    dict for {net members} $groups {
      set sum 0.0
      set sx 0
      set sy 0
      set loads {}
      foreach member $members {
        lassign $member pin arrival inst
        set sum [expr {$sum + $arrival}]
        lassign [$inst getLocation] x y
        incr sx $x
        incr sy $y
        lappend loads $pin
        dict set delayed [get_full_name $pin] 1
      }
      set count [llength $members]
      set deficit [expr {$mean - $sum / $count}]
      set x [expr {double($sx) / $count / $dbu}]
      set y [expr {double($sy) / $count / $dbu + 1.08}]
      for {set k 0} {$k < max(1, round($deficit / $delay_step_ps))} {incr k} {
        set tag eco_port_$inserted
        insert_buffer -buffer_cell $delay_buffer -net [lindex [get_nets -of_objects [lindex $loads 0]] 0] -load_pins $loads -buffer_name $tag -net_name ${tag}_net -location [list [expr {$x - 1.5 * ($k + 1)}] $y]
        incr inserted
      }
    }
  }
  set arrivals [lmap pin $pins {arrival_mid_ps $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set report [open $::summary a]
  puts $report "  $first"
  puts $report [format "  %d delay buffers ahead of %d port registers; now %.1f to %.1f ps, mean %.1f ps" $inserted \
    [dict size $delayed] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  close $report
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
  if {[info exists eco_flat_budgets] && $eco_flat_budgets} {
    source $::env(FLOW_DIR)/flat_budgets.tcl
    add_flat_budgets $out/eco_route.spef eco_route
  }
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
    report_figures "after slew repair, new nets without wires"
  }
  if {"slew" in $eco_repairs} {
    buffer_slew_violators
    report_figures "after buffering the nets of the last slew violators, new nets without wires"
  }
  if {"skew" in $eco_repairs} {
    delay_gate_clocks
    report_figures "after delaying the clocks of gates with enables short of the skew margin, new nets without wires"
  }
  if {"ports" in $eco_repairs} {
    delay_port_registers
    report_figures "after delaying the clocks of early port registers, new nets without wires"
  }
  if {"setup" in $eco_repairs} {
    repair_timing -setup -setup_margin $eco_setup_margin
    report_figures "after setup repair, new nets without wires"
  }
  if {"hold" in $eco_repairs} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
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
