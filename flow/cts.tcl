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

# Tile clock pins off the tree
# The tree builder puts the tile clock pins on its macro tree with the clock gates and
# balances them against the registers through the tiles' insertion delay, which left
# the tile pins late and the top's registers spread over 450 ps (runs 8 and 10). The
# tile pins leave the net here and get a trunk of their own once the register tree
# stands; the register tree is then delayed to trail the tile pins by the tiles' latency.
set tile_iterms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $tile_masters} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne "NULL"} {
      lappend tile_iterms $iterm
      $iterm disconnect
    }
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

# Clock gates by region, where the settings ask for it (flow/cts_gates.tcl)
if {[info exists clock_gate_regions]} {
  source $::env(FLOW_DIR)/cts_gates.tcl
  clock_gates_before_tree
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

# Legalization after the tree. Where the builder's buffers may stand far from any row,
# clock_place_args widens the reach.
if {![info exists clock_place_args]} {
  set clock_place_args {}
}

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
set upsized {}
foreach item [clock_net_slews] {
  lassign $item net driver loads worst
  if {$worst > $clock_upsize_slew_ps} {
    $driver swapMaster $largest
    lappend upsized [$driver getName]
  }
}

# Where clock_split_registers_only is set, only nets that drive registers are split, so
# that the register root and the trunks above the gates keep their delay
set split 0
foreach item [clock_net_slews] {
  lassign $item net driver loads worst
  if {$worst <= $clock_split_slew_ps || [llength $loads] < 4} {
    continue
  }
  if {[info exists clock_split_registers_only] && $clock_split_registers_only} {
    set registers [lsearch -all -glob [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] SDFH*]
    if {![llength $registers]} {
      continue
    }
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

# The split pass puts each copy at the centre of the far half of its loads, on its
# driver's input net, which then runs long: run 24's top had clkcopy_0 at the end of a
# 356.5 um net with 508.4 ps of slew at SS. Where clock_repair_after_split is set, the
# builder's net repair runs again on the tree as it now stands.
if {[info exists clock_repair_after_split] && $clock_repair_after_split} {
  estimate_parasitics -placement
  repair_clock_nets
}

# Registers on branch nets
# The builder hangs a few registers straight on a branch net that otherwise feeds leaf
# buffers, up to 50 um from its driver (run 15's first tree: 121 ps at SS on
# fill_writer registers). Such a register moves to the nearest leaf buffer on its net,
# one stage later like its neighbours.
set moved 0
if {![info exists clock_register_slew_ps]} {
  set clock_register_slew_ps $clock_split_slew_ps
}
foreach item [clock_net_slews] {
  lassign $item net driver loads worst
  if {$worst <= $clock_register_slew_ps} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm $loads {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      lappend buffers [$iterm getInst]
    } elseif {[string match SDF* $master]} {
      lappend registers $iterm
    }
  }
  if {![llength $buffers]} {
    continue
  }
  foreach iterm $registers {
    if {[get_property [sta::find_pin [$iterm getName]] slew_max] <= $clock_register_slew_ps} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved
  }
}
puts "registers moved to a leaf: $moved"

detailed_placement {*}$clock_place_args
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

# Median clock arrival in ps at SS of the registers behind clock gates (1) and of the
# others (0), on the clock of the port clk
proc branch_medians {} {
  sta::worst_slack_cmd max
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    lassign [clock_origin [$iterm getNet]] port gated
    if {$port ne "clk"} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0] rise 1]
    if {[dict exists $arrival clk ss]} {
      dict lappend found $gated [expr {1e12 * [dict get $arrival clk ss]}]
    }
  }
  return [dict map {gated values} $found {lindex [lsort -real $values] [expr {[llength $values] / 2}]}]
}

# Delay buffers
# The builder balances branches with chains of its root buffer, which costs the most
# power per cell in the tree. Where clock_delay_master is set, each delay buffer that
# drives only other delay buffers takes that smaller buffer. The last buffer of each
# chain keeps its size, so the branches below it see the same slew, and so does a buffer
# that the slew pass above upsized. Then, from the root
# down, a small buffer comes out wherever every chain end below it is late by more than
# half its own delay.
proc pin_arrival {name} {
  set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
  if {![dict exists $arrival clk ss]} {
    return ""
  }
  return [expr {1e12 * [dict get $arrival clk ss]}]
}

if {[info exists clock_delay_master]} {
  set small [[ord::get_db] findMaster $clock_delay_master]
  sta::worst_slack_cmd max
  set targets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match delaybuf_* $name]} {
      continue
    }
    set arrival [pin_arrival $name/Y]
    if {$arrival ne ""} {
      lappend targets [list $arrival $name]
    }
  }
  set swapped {}
  foreach entry $targets {
    set inst [$block findInst [lindex $entry 1]]
    set chained 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal] && ![string match delaybuf_* [[$iterm getInst] getName]]} {
        set chained 0
      }
    }
    # A buffer that the slew pass upsized keeps its size. In run 24 the pass upsized no
    # delay buffer at either level, so this kept none; the three slow buffer inputs of
    # run 23's top that it was meant for are driven by the pclk port and by small delay
    # buffers ahead of their chain's BUFx24
    if {$chained && [$inst getName] ni $upsized} {
      $inst swapMaster $small
      lappend swapped [$inst getName]
    }
  }
  estimate_parasitics -placement
  set target_of {}
  foreach entry $targets {
    dict set target_of [lindex $entry 1] [lindex $entry 0]
  }
  set removed 0
  foreach entry [lsort -real -index 0 $targets] {
    set name [lindex $entry 1]
    if {$name ni $swapped} {
      continue
    }
    sta::worst_slack_cmd max
    set late [pin_arrival $name/Y]
    set early [pin_arrival $name/A]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set stage [expr {$late - $early}]
    set lateness {}
    set front [list $name]
    while {[llength $front]} {
      set next {}
      foreach current $front {
        foreach iterm [[[[$block findInst $current] findITerm Y] getNet] getITerms] {
          set load [[$iterm getInst] getName]
          if {[$iterm isOutputSignal] || ![string match delaybuf_* $load]} {
            continue
          }
          set arrival [pin_arrival $load/Y]
          if {$load in $swapped} {
            lappend next $load
          } elseif {$arrival ne ""} {
            lappend lateness [expr {$arrival - [dict get $target_of $load]}]
          }
        }
      }
      set front $next
    }
    if {[llength $lateness] && [tcl::mathfunc::min {*}$lateness] > $stage / 2} {
      remove_buffers $name
      estimate_parasitics -placement
      incr removed
    }
  }

  # A chain end still late by more than clock_delay_late_ps gets its small buffers
  # upsized a step at a time through clock_delay_restore, nearest first
  set restored 0
  foreach entry $targets {
    lassign $entry target name
    if {$name in $swapped} {
      continue
    }
    set inst [$block findInst $name]
    while {1} {
      sta::worst_slack_cmd max
      set arrival [pin_arrival $name/Y]
      if {$arrival eq "" || $arrival - $target <= $clock_delay_late_ps} {
        break
      }
      set driver ""
      set current $inst
      while {$driver eq ""} {
        set upstream ""
        foreach iterm [[[$current findITerm A] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set upstream [$iterm getInst]
          }
        }
        if {$upstream eq "" || [$upstream getName] ni $swapped} {
          break
        }
        if {[[$upstream getMaster] getName] ne [[$inst getMaster] getName]} {
          set driver $upstream
        }
        set current $upstream
      }
      if {$driver eq ""} {
        break
      }
      set sizes [concat $clock_delay_restore [[$inst getMaster] getName]]
      set size [lindex $sizes [expr {[lsearch $sizes [[$driver getMaster] getName]] + 1}]]
      $driver swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      incr restored
    }
  }

  set report [open $summary a]
  puts $report [format "  delay buffers: %d of %d on %s, %d removed, %d restored" [llength $swapped] [llength $targets] $clock_delay_master $removed $restored]
  close $report
  report_clock_pins $summary "after the delay buffers"
}

# The builder balances the ungated register tree against the clock gates' branches with
# a chain of delay buffers ahead of it. In the top it overshot by 80 to 160 ps (the
# ungated median against the gated one in trials on run 8's placement). Where
# trim_register_delay is set, buffers of that chain come out, one per step of
# delay_step_ps, until the two medians meet.
if {[info exists trim_register_delay] && $trim_register_delay} {
  set regs [$block findNet clk_regs]
  set chain {}
  if {$regs ne "NULL"} {
    set net $regs
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      if {[string match delaybuf_* [$driver getName]]} {
        lappend chain [$driver getName]
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set medians [branch_medians]
  set removed 0
  if {[dict exists $medians 0] && [dict exists $medians 1]} {
    set excess [expr {[dict get $medians 0] - [dict get $medians 1]}]
    set count [expr {min([llength $chain], int(floor($excess / $delay_step_ps)))}]
    if {$count > 0} {
      remove_buffers {*}[lrange $chain 0 [expr {$count - 1}]]
      set removed $count
      estimate_parasitics -placement
    }
  }
  set after [branch_medians]
  set report [open $summary a]
  puts $report [format "  register tree: %d of %d delay buffers removed; median ungated %.1f, gated %.1f ps at SS (before: %.1f, %.1f)" \
    $removed [llength $chain] [dict get $after 0] [dict get $after 1] [dict get $medians 0] [dict get $medians 1]]
  close $report
}

# Tile trunk
# The tile pins stand in four rows of two (west R0, east MY), symmetric about the
# centre of the pin set. The trunk halves the pins by row, north before south, down to
# one row, whose two pins share a buffer between them; every pin then sees the same
# number of stages and the same wire lengths. A segment longer than
# trunk_segment_um gets evenly spaced repeaters, on the same count for each branch.
proc trunk_inst {name x y in_net} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x - [$trunk_master getWidth] / 2)}] [expr {round($y - [$trunk_master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Repeaters along the L from one point to another (x first); returns the net at the end
proc trunk_segment {from to net prefix} {
  global trunk_segment_um dbu
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / ($trunk_segment_um * $dbu))) - 1}]
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * $k / double($count + 1)}]
    set dx [expr {min($along, abs($x1 - $x0))}]
    set x [expr {$x0 + ($x1 >= $x0 ? $dx : -$dx)}]
    set dy [expr {$along - $dx}]
    set y [expr {$y0 + ($y1 >= $y0 ? $dy : -$dy)}]
    set net [trunk_inst ${prefix}_r$k $x $y $net]
  }
  return $net
}

proc trunk_centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

proc trunk_tree {iterms net from prefix} {
  set centre [trunk_centre $iterms]
  set net [trunk_segment $from $centre $net $prefix]
  set net [trunk_inst $prefix {*}$centre $net]
  set rows [lsort -unique -integer [lmap iterm $iterms {[$iterm getBBox] yMin}]]
  # Tiles of one row each get a buffer just below their clock pin. Driven from the row's
  # centre over 130 um, run 14's tile pins saw 337 ps of slew at SS.
  if {[llength $rows] <= 1} {
    global dbu
    set index 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set pin_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - round(2 * $dbu)}]]
      set leaf [trunk_segment $centre $pin_xy $net ${prefix}p$index]
      $iterm connect [trunk_inst ${prefix}p$index {*}$pin_xy $leaf]
      incr index
    }
    return
  }
  set sorted [lsort -command {apply {{a b} {
    set ya [[$a getBBox] yMin]
    set yb [[$b getBBox] yMin]
    expr {$ya != $yb ? ($yb > $ya ? 1 : -1) : [[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $iterms]
  set half [expr {[llength $sorted] / 2}]
  trunk_tree [lrange $sorted 0 [expr {$half - 1}]] $net $centre ${prefix}n
  trunk_tree [lrange $sorted $half end] $net $centre ${prefix}s
}

# Arrival of the clock's rising edge at a pin, in ps at SS: the midpoint of early and
# late, as the SDC's budgets count register arrivals
proc pin_arrival_ps {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk ss]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {1e12 * [dict get $found clk ss]}]
}

if {[llength $tile_iterms]} {
  set dbu [$block getDbUnitsPerMicron]
  set trunk_master [[ord::get_db] findMaster $clock_largest_buffer]
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set box [$port getBBox]
  set port_xy [list [expr {[[$block getCoreArea] xMin] + round(2 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / 2}]]

  # The register tree's root pins: every load of the port net before the trunk joins
  set root_pins {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend root_pins [$iterm getName]
    }
  }
  set trunk_net [trunk_inst clk_trunk_port {*}$port_xy $port_net]
  trunk_tree $tile_iterms $trunk_net $port_xy clk_trunk_t
  detailed_placement {*}$clock_place_args
  estimate_parasitics -placement

  set tile_pins [lmap iterm $tile_iterms {sta::find_pin [$iterm getName]}]
  if {[info exists ::env(CTS_TREE_ONLY)]} {
    write_db $out/cts_tree.odb
    exit
  }
  set step 0
  set trunk_steps 0
  while {$step < 24} {
    set registers [mean_register_arrival ss]
    set arrivals [lmap pin $tile_pins {pin_arrival_ps $pin}]
    set tiles [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set lag [expr {$registers - $tiles}]
    puts [format "clock step %d: registers %.1f ps, tile pins %.1f to %.1f ps at SS" $step $registers \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    if {$lag < $tile_clock_latency_ps - 10} {
      set pins [lmap name $root_pins {sta::find_pin $name}]
      insert_buffer -buffer_cell $delay_buffer -net [[[$block findITerm [lindex $root_pins 0]] getNet] getName] -load_pins $pins \
        -buffer_name clk_own_delay_$step -net_name clk_own_delay_${step}_net
    } elseif {$lag > $tile_clock_latency_ps + 30} {
      set load [[$block findInst clk_trunk_port] findITerm A]
      insert_buffer -buffer_cell $delay_buffer -net [[$load getNet] getName] -load_pins [list [sta::find_pin [$load getName]]] \
        -buffer_name clk_trunk_delay_$trunk_steps -net_name clk_trunk_delay_${trunk_steps}_net
      incr trunk_steps
    } else {
      break
    }
    estimate_parasitics -placement
    incr step
  }
  set report [open $summary a]
  puts $report [format "  top: %d delay steps on the register root, %d on the tile trunk; registers %.1f ps, tile clock pins %.1f to %.1f ps (mean %.1f) at SS" \
    [expr {$step - $trunk_steps}] $trunk_steps $registers [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $tiles]
  close $report
  detailed_placement {*}$clock_place_args
  estimate_parasitics -placement
}

if {[info exists clock_gate_regions]} {
  clock_gates_after_tree
}

# Request-port trunk, where the settings ask for it (flow/cts_ports.tcl)
if {[info exists clock_port_trunk]} {
  source $::env(FLOW_DIR)/cts_ports.tcl
  port_trunk $clock_port_trunk
}

# Slew repair against bus capacitance, where the settings give repair_wire_rc: long nets
# in full buses extract well above the kit's average capacitance per um (runs, top with
# clock gates by region), so slew and capacitance are repaired on that value and timing
# on the kit's (kit_wire_rc)
if {[info exists repair_wire_rc]} {
  set_wire_rc -signal -resistance [lindex $repair_wire_rc 0] -capacitance [lindex $repair_wire_rc 1]
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  set_wire_rc -signal -resistance [lindex $kit_wire_rc 0] -capacitance [lindex $kit_wire_rc 1]
  estimate_parasitics -placement
}

# Timing repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

set_placement_padding -global -left 0 -right 0
detailed_placement {*}$clock_place_args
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
