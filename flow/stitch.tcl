# Scan chains by location, one chain set per clock domain
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.7 * $dbu)}]

# Tiles by generate index, and the length of their linked chains
set tiles {}
set tile_flops 0
if {$scan_tile_chains} {
  foreach inst [$block getInsts] {
    if {[regexp {g_sub\\?\[([0-9]+)\\?\]\.u_tile$} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }
  set file [open $tile_scan_report]
  regexp {scan flops +([0-9]+)} [read $file] -> tile_flops
  close $file
}

# Flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [lindex [clock_origin [[$inst findITerm CLK] getNet]] 0]
  dict lappend domains $port $inst
}

# A flop fed straight from a port or from another domain may be a synchronizer's
# first stage. A chain must not end there, or the crossing check fails.
proc first_stage {inst port} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set source [lindex [clock_origin [[[$iterm getInst] findITerm CLK] getNet]] 0]
      return [expr {$source ne $port}]
    }
  }
  return 0
}

set report [open $out/chains.txt w]
foreach {port count first} $scan_chains {
  if {![dict exists $domains $port]} {
    error "no scan flops clocked by $port"
  }

  # Flops are grouped by the net on their clock pin, which before the tree is a clock
  # gate's output or the domain's own net. A chain then crosses from one gated branch
  # to another only at a group's end: a hop between two branches sees their difference
  # in arrival, and a chain in plain location order crossed branches at almost every
  # hop and needed a hold buffer on most of them. Groups follow a serpentine over
  # bands of the die by their centre, and each group's flops a serpentine over bands
  # of ten rows.
  set groups {}
  foreach inst [dict get $domains $port] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set group_band [expr {round(10.8 * $dbu)}]
  set keyed_groups {}
  dict for {name members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set cx [expr {$sum_x / [llength $members]}]
    set cy [expr {$sum_y / [llength $members]}]
    set row [expr {$cy / $group_band}]
    lappend keyed_groups [list $row [expr {$row % 2 ? -$cx : $cx}] $name]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 $keyed_groups]] {
    set keyed {}
    foreach inst [dict get $groups [lindex $group 2]] {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }

  # Chains that start with a tile's own chains take fewer of the top's flops, so that
  # every chain ends up about as long. Each still takes a few, picked near its scan
  # output, because a tile's last flop can be a whole die away from the port.
  set prefix {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    lappend prefix [expr {$index < $scan_tile_chains ? $tile_flops : 0}]
  }
  set total [llength $ordered]
  set target [expr {double($total + [tcl::mathop::+ 0 {*}$prefix]) / $count}]
  set shares {}
  set left $total
  for {set chain 0} {$chain < $count} {incr chain} {
    set share [expr {round($target - [lindex $prefix $chain])}]
    if {[lindex $prefix $chain]} {
      set share [expr {max($share, $scan_tail_flops)}]
    }
    set share [expr {min($left, max(0, $share))}]
    if {$chain == $count - 1} {
      set share $left
    }
    lappend shares $share
    incr left -$share
  }

  set pieces {}
  for {set chain 0} {$chain < $count} {incr chain} {
    if {![lindex $prefix $chain]} {
      continue
    }
    set index [expr {$first + $chain}]
    set pin [[$block findBTerm "scan_out\[$index\]"] getBBox]
    set near {}
    foreach inst $ordered {
      lassign [$inst getLocation] x y
      lappend near [list [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}] $inst]
    }
    set taken [lrange [lsort -integer -index 0 $near] 0 [expr {[lindex $shares $chain] - 1}]]
    set tail {}
    foreach item [lsort -integer -decreasing -index 0 $taken] {
      lappend tail [lindex $item 1]
    }
    dict set pieces $chain $tail
    foreach inst $tail {
      set ordered [lsearch -all -inline -not -exact $ordered $inst]
    }
  }

  set from 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    if {[dict exists $pieces $chain]} {
      set flops [dict get $pieces $chain]
    } else {
      set flops [lrange $ordered $from [expr {$from + [lindex $shares $chain] - 1}]]
      incr from [lindex $shares $chain]
    }

    set last [expr {[llength $flops] - 1}]
    for {set i $last} {$i > 0 && [first_stage [lindex $flops $i] $port]} {incr i -1} {}
    if {$i != $last && $i >= 0} {
      set moved [lindex $flops $i]
      set flops [linsert [lreplace $flops $i $i] end $moved]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$index < $scan_tile_chains} {
      set tile_out [[dict get $tiles $index] findITerm "scan_out\[1\]"]
      set previous [$tile_out getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "tile_${index}_scan_out"]
        $tile_out connect $previous
      }
    } else {
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set previous [$scan_in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $previous
      }
    }
    foreach inst $flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $previous
      }
    }

    # The scan output was tied low in RTL: drop the tie and drive it from the chain
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    # Where the settings name a port buffer, the chain reaches its port through one,
    # placed at the core's edge next to the port, so that the port's own wire is short and
    # repair buffers the wire from the chain's last cell. Sign-off wants a buffer between a
    # port and logic. Run 22 placed it on the chain's last cell, 500 and 367 um from
    # scan_out[8] and [9], whose transitions then reached 666.6 and 486.6 ps at SS.
    if {[info exists scan_out_buffer]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_out_buffered_$index"]
      [$buffer findITerm Y] connect $previous
      set box [[$block findBTerm "scan_out\[$index\]"] getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
      set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    $scan_out connect $previous
    set length [expr {[llength $flops] + [lindex $prefix $chain]}]
    set end [expr {[llength $flops] ? [[lindex $flops end] getName] : "tile $index"}]
    puts $report [format "chain %d  %-6s %5d flops  ends on %s" $index $port $length $end]
  }
}
close $report

# The shared tie-low is free now
set tie [$block findInst scan_tie]
if {$tie ne "NULL"} {
  set net [[$tie findITerm L] getNet]
  odb::dbInst_destroy $tie
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
