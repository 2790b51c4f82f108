# Clock tree, then timing repair against the built tree
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/backend_$level.tcl
set block [ord::get_db_block]
set summary $out/cts_summary.txt
file delete $summary

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Clock arrival and slew at every register clock pin, by corner
proc report_clock_pins {file title} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend arrivals $corner [expr {$seconds * 1e12}]
      }
    }
  }
  set slew 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set report [open $file a]
  puts $report "\n$title"
  dict for {corner values} $arrivals {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "  %s arrival min %.1f mean %.1f max %.1f spread %.1f ps (%d pins)" \
      $corner $low $mean $high [expr {$high - $low}] [llength $values]]
  }
  puts $report [format "  clock pin slew, worst corner %.1f ps" $slew]
  foreach name $::corners {
    set corner [sta::find_scene $name]
    puts $report [format "  %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" $name \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
  close $report
}

# Mean clock arrival in ps at one corner, over the registers or over given pins
proc mean_register_arrival {corner} {
  set values {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      lappend values [dict get $corners $corner]
    }
  }
  return [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc mean_pin_arrival {pins corner} {
  set values {}
  foreach pin $pins {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      lappend values [dict get $corners $corner]
    }
  }
  return [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Tile clock pins
# An own-register branch buffer ahead of the tree makes the builder skip the whole net
# (CTS-0105), so the tree is built over every sink and the top's registers are delayed
# after it, at the roots of their branches.
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $tile_masters} {
    lappend tile_pins [sta::find_pin [[$inst findITerm clk] getName]]
  }
}

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, which arrives well before the
# registers beside them. Where an SRAM shares a clock net with registers, its pin is
# hung on the nearest register leaf below the same driver once the tree stands.
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  set registers 0
  foreach other [$net getITerms] {
    set master [[[$other getInst] getMaster] getName]
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } elseif {[string match SDFH* $master] || [string match ICG* $master]} {
      incr registers
    }
  }
  if {$registers && $driver ne ""} {
    lappend detached $iterm $driver
    $iterm disconnect
  }
}

# Stronger clock gates
set gate [[ord::get_db] findMaster $clock_gate_master]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate
  }
}
detailed_placement
estimate_parasitics -placement

# Tree
# The builder counts the clock gates as macro sinks, so they get clustering limits of their own
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size \
  -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -balance_levels \
  -repair_clock_nets \
  {*}[expr {[info exists clock_tree_args] ? $clock_tree_args : {}}]
report_cts -out_file $out/cts_tree.txt

# SRAM clock pins back on the register leaf nearest each pin
proc buffered_from {inst root} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$inst eq $root} {
      return 1
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      return 0
    }
  }
  return 0
}

if {[llength $detached]} {
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers} {
      lappend leaves $net $driver
    }
  }
  foreach {iterm root} $detached {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance inf
    foreach {net driver} $leaves {
      if {![buffered_from $driver $root]} {
        continue
      }
      lassign [$driver getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
  }
}

# Clock slew
# The builder leaves some branch nets long, with a dozen leaf buffers spread over a wide
# gated group. Their drivers go to the largest buffer first. A net that is still slow is
# then split across its longer side, and a copy of its driver takes the far half, so
# every sink keeps the same number of stages.
proc clock_net_slews {} {
  estimate_parasitics -placement
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
        set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend found [list $net $driver $loads $worst]
    }
  }
  return $found
}

set largest [[ord::get_db] findMaster $clock_largest_buffer]
foreach item [clock_net_slews] {
  lassign $item net driver loads worst
  if {$worst > $clock_upsize_slew_ps} {
    $driver swapMaster $largest
  }
}

set split 0
foreach item [clock_net_slews] {
  lassign $item net driver loads worst
  if {$worst <= $clock_split_slew_ps || [llength $loads] < 4} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width > $height ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set far [lrange [lsort -integer -index 0 $keyed] [expr {[llength $keyed] / 2}] end]

  set copy [odb::dbInst_create $block [$driver getMaster] clkcopy_$split]
  set copy_net [odb::dbNet_create $block clkcopy_net_$split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    set iterm [lindex $entry 1]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  incr split
}
puts "clock nets split: $split"

detailed_placement
estimate_parasitics -placement

# Propagated clocks from here on. The SDC counts its port budgets from the register
# nearest the mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_clock_pins $summary "after the tree"
if {![llength $tile_masters]} {
  set mean [mean_register_arrival ss]
  if {abs($mean - $clock_target_ps) > 40} {
    utl::warn FLW 1 [format "mean clock arrival %.0f ps at SS, planned %d ps" $mean $clock_target_ps]
  }
}

# Top's own registers to the tiles' arrival
# The builder balances the tile clock pins with the registers. The registers must trail
# the pins by the tile's own latency, so every branch root that is not a tile pin (the
# register tree's net and each clock gate's clock pin) gets one more delay buffer a step,
# until the mean register arrival at SS is there.
if {[llength $tile_pins]} {
  set branches {}
  set regs [$block findNet clk_regs]
  if {$regs ne "NULL"} {
    set loads {}
    foreach iterm [$regs getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getName]
      }
    }
    lappend branches clk_regs $loads
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
      continue
    }
    set origin [clock_origin [[$inst findITerm CLK] getNet]]
    if {[lindex $origin 0] ne "clk"} {
      continue
    }
    set iterm [$inst findITerm CLK]
    lappend branches [[$iterm getNet] getName] [list [$iterm getName]]
  }

  set step 0
  while {$step < 24} {
    set registers [mean_register_arrival ss]
    set tiles [mean_pin_arrival $tile_pins ss]
    set lag [expr {$registers - $tiles}]
    if {$lag >= $tile_clock_latency_ps - 10} {
      break
    }
    set next {}
    set index 0
    foreach {net loads} $branches {
      set pins [lmap name $loads {sta::find_pin $name}]
      insert_buffer -buffer_cell $delay_buffer -net $net -load_pins $pins \
        -buffer_name clk_own_delay_${step}_$index -net_name clk_own_delay_${step}_$index
      # The command appends a number to the names that it is given, so the new net is
      # found from a load
      set moved [[$block findITerm [lindex $loads 0]] getNet]
      if {[$moved getName] eq $net} {
        error "no delay buffer was inserted on $net"
      }
      lappend next [$moved getName] $loads
      incr index
    }
    set branches $next
    estimate_parasitics -placement
    incr step
  }
  set report [open $summary a]
  puts $report [format "  top: %d delay steps on %d branches, registers %.1f ps, tile clock pins %.1f ps at SS" \
    $step [expr {[llength $branches] / 2}] $registers $tiles]
  close $report
  detailed_placement
  estimate_parasitics -placement
}

# Timing repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_pins $summary "after repair"
report_cells $summary

write_db $out/cts.odb

# Reports
file delete $out/cts_clock.txt
foreach corner $corners {
  tee -file $out/cts_clock.txt -append -quiet "report_clock_latency -scenes $corner -digits 1"
  tee -file $out/cts_clock.txt -append -quiet "report_clock_skew -scenes $corner -digits 1"
}
set report $out/cts_timing.txt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
