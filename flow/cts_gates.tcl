# Clock gates of the top, copied by region ahead of the tree

# Register clock pins on a gate's output net, as {iterm x y}
proc gate_registers {gate} {
  set found {}
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend found [list $iterm $x $y]
    }
  }
  return $found
}

proc group_centre {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

proc manhattan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Registers by grid cell over their bounding box, in cells no larger than the region size.
# A cell with fewer than min_size registers joins the nearest larger one, since a copy
# for two or three registers costs a gate and a tree branch for nothing.
proc region_groups {registers size min_size} {
  set xs [lmap register $registers {lindex $register 1}]
  set ys [lmap register $registers {lindex $register 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y0}]
  set columns [expr {max(1, int(ceil($width / double($size))))}]
  set rows [expr {max(1, int(ceil($height / double($size))))}]
  if {$columns * $rows == 1} {
    return [list $registers]
  }

  set cells {}
  foreach register $registers {
    lassign $register iterm x y
    set column [expr {min($columns - 1, int(($x - $x0) * $columns / double(max(1, $width))))}]
    set row [expr {min($rows - 1, int(($y - $y0) * $rows / double(max(1, $height))))}]
    dict lappend cells "$column $row" $register
  }

  set large {}
  set small {}
  dict for {key members} $cells {
    if {[llength $members] >= $min_size} {
      lappend large $members
    } else {
      lappend small $members
    }
  }
  if {![llength $large]} {
    return [list $registers]
  }
  foreach members $small {
    set centre [group_centre $members]
    set best 0
    set best_distance inf
    for {set k 0} {$k < [llength $large]} {incr k} {
      set gap [manhattan_distance $centre [group_centre [lindex $large $k]]]
      if {$gap < $best_distance} {
        set best $k
        set best_distance $gap
      }
    }
    lset large $best [concat [lindex $large $best] $members]
  }
  return $large
}

# A gate whose registers spread over the die leaves the builder long gated branches to
# balance with delay buffers, and its clock then arrives far ahead of the registers that
# launch its enable. Such a gate gets one copy per region of its registers, each on the
# same CLK, ENA and SE nets and placed at its group's centre.
proc clock_gates_before_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set size [expr {round($::clock_gate_regions * $dbu)}]
  set gates [lsearch -all -inline -glob -index 1 \
    [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] ICG*]

  set before 0
  foreach entry $gates {
    incr before [llength [gate_registers [lindex $entry 0]]]
  }

  # Where each gate's group went, for the SRAM pins below
  set homes {}
  set split 0
  set copies 0
  foreach entry $gates {
    set gate [lindex $entry 0]
    set registers [gate_registers $gate]
    if {[llength $registers] < 2} {
      continue
    }
    set groups [region_groups $registers $size 6]
    if {[llength $groups] == 1} {
      continue
    }
    puts [format "clock gate %s: %d registers in %d regions" [$gate getName] [llength $registers] [llength $groups]]

    # The original keeps the group nearest to it and moves to that group's centre
    set here [$gate getLocation]
    set groups [lsort -command [list apply {{here a b} {
      expr {[manhattan_distance [group_centre $a] $here] - [manhattan_distance [group_centre $b] $here]}
    }} $here] $groups]

    set name [$gate getName]
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set scan [[$gate findITerm SE] getNet]
    set output [[$gate findITerm GCLK] getNet]
    set k 0
    foreach members $groups {
      set centre [group_centre $members]
      if {$k == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] ${name}_region$k]
        set net [odb::dbNet_create $block [$output getName]_region$k]
        $net setSigType CLOCK
        [$copy findITerm CLK] connect $clock
        [$copy findITerm ENA] connect $enable
        [$copy findITerm SE] connect $scan
        [$copy findITerm GCLK] connect $net
        foreach member $members {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $copy setLocation {*}$centre
      $copy setPlacementStatus PLACED
      dict lappend homes $gate [list $copy $centre]
      incr k
    }
    incr split
  }

  # An SRAM pin taken off a split gate's net is hung later on a leaf below its root, so
  # the root becomes whichever copy of the gate stands nearest the SRAM
  set moved {}
  foreach {iterm root} $::detached {
    set best $root
    if {[dict exists $homes $root]} {
      set location [[$iterm getInst] getLocation]
      set best_distance inf
      foreach home [dict get $homes $root] {
        lassign $home copy centre
        set gap [manhattan_distance $centre $location]
        if {$gap < $best_distance} {
          set best $copy
          set best_distance $gap
        }
      }
    }
    lappend moved $iterm $best
  }
  set ::detached $moved

  # Every register that sat behind a gate before must sit behind exactly one gate now
  set after 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr after [llength [gate_registers $inst]]
    }
  }
  if {$after != $before} {
    error "cts_gates.tcl: $before gated registers before the split, $after after"
  }

  set ::clock_gates_split [list $split [llength $gates] $copies]
  puts "clock gates by region: $split of [llength $gates] gates split, $copies copies"
}

# Rising clock arrivals in ps at SS of the registers whose names match a pattern
proc register_arrivals {pattern} {
  sta::worst_slack_cmd max
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set pin [sta::find_pin [[$inst findITerm CLK] getName]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found clk ss]} {
      lappend values [expr {1e12 * [dict get $found clk ss]}]
    }
  }
  return $values
}

proc clock_gates_after_tree {} {
  set values [register_arrivals *u_req_port*]
  if {![llength $values]} {
    error "cts_gates.tcl: no clk arrival at SS on any request-port register"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set off [expr {max($high - $mean, $mean - $low)}]

  lassign $::clock_gates_split split gates copies
  set report [open $::summary a]
  puts $report [format "  clock gates by region (%s um): %d of %d gates split, %d copies" \
    $::clock_gate_regions $split $gates $copies]
  puts $report [format "  request-port registers at SS: min %.1f mean %.1f max %.1f, %.1f ps off the mean (%d pins)" \
    $low $mean $high $off [llength $values]]
  close $report
}
