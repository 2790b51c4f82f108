# Request-port clock trunk (sourced by cts.tcl where clock_port_trunk is set)
#
# The specification holds the request-port registers within 50 ps of their mean clock
# arrival. The builder hung the request ports' clock gates at 674 to 796 ps and each
# port's three ungated registers on the ungated tree at 738 to 882 ps (run 16, extracted,
# SS), so port skew read 143.0 ps, and the latest ungated ones missed hold at FF on tile
# outputs. Here the clock gates of the port registers, and a buffer for each port's
# ungated registers, leave the builder's tree and get a trunk of their own from the
# clock port. Its delay then brings every group to the mean arrival of the other
# registers: a delay chain ahead of the trunk for the latest group, then a few delay
# buffers ahead of each group that is still early.

# Driver instance of a net, or "" where a port drives it
proc port_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The first clock gate above a register's clock pin, through buffers; "" where the
# clock comes from the port ungated
proc port_register_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [port_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Register clock pins on the clock of the port clk, as {iterm instance-name}
proc port_clk_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[lindex [clock_origin [$iterm getNet]] 0] ne "clk"} {
      continue
    }
    lappend found $iterm [$inst getName]
  }
  return $found
}

proc port_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival_ps $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc group_means {group_pins} {
  return [lmap {sink pins} $group_pins {port_mean_arrival $pins}]
}

proc port_trunk {pattern} {
  global block dbu trunk_master delay_buffer delay_step_ps summary clock_place_args
  set dbu [$block getDbUnitsPerMicron]
  set registers [port_clk_registers]

  # Port registers by clock gate, and the ungated ones by port
  set gated {}
  set ungated {}
  set shared {}
  foreach {iterm name} $registers {
    set gate [port_register_gate $iterm]
    if {![string match $pattern $name]} {
      if {$gate ne ""} {
        dict set shared [$gate getName] 1
      }
      continue
    }
    if {$gate eq ""} {
      dict lappend ungated [string range $name 0 [expr {[string last . $name] - 1}]] $iterm
    } else {
      dict lappend gated [$gate getName] $iterm
    }
  }
  foreach name [dict keys $shared] {
    if {[dict exists $gated $name]} {
      error "cts_ports.tcl: clock gate $name drives port registers and others"
    }
  }
  if {![dict size $gated] && ![dict size $ungated]} {
    error "cts_ports.tcl: no clk register matches $pattern"
  }

  # Sinks of the trunk: each gate's clock pin, and a buffer for each port's ungated registers
  set groups {}
  set freed {}
  dict for {name iterms} $gated {
    set pin [[$block findInst $name] findITerm CLK]
    lappend freed [[$pin getNet] getName]
    $pin disconnect
    lappend groups $pin $iterms
  }
  set trunk_master [[ord::get_db] findMaster $::clock_port_buffer]
  set leaf $trunk_master
  set index 0
  dict for {prefix iterms} $ungated {
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
      lappend freed [[$iterm getNet] getName]
    }
    set inst [odb::dbInst_create $block $leaf clk_port_u$index]
    set net [odb::dbNet_create $block clk_port_u${index}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $inst setLocation [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
    $inst setPlacementStatus PLACED
    lappend groups [$inst findITerm A] $iterms
    incr index
  }

  # Builder buffers left without loads go, up the tree
  set removed 0
  foreach name [lsort -unique $freed] {
    set net [$block findNet $name]
    while {$net ne "NULL"} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set driver [port_net_driver $net]
      if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set up [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $up
    }
  }

  # Trunk from the clock port
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set box [$port getBBox]
  set port_xy [list [expr {[[$block getCoreArea] xMin] + round(2 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set sinks [lmap {pin iterms} $groups {set pin}]
  set root_net [trunk_inst clk_port_root {*}$port_xy $port_net]
  trunk_tree $sinks $root_net $port_xy clk_port_t
  detailed_placement {*}$clock_place_args
  estimate_parasitics -placement

  # Target: the mean arrival of the other registers
  set others {}
  foreach {iterm name} [port_clk_registers] {
    if {![string match $pattern $name]} {
      lappend others [sta::find_pin [$iterm getName]]
    }
  }
  set target [port_mean_arrival $others]
  set group_pins {}
  foreach {sink iterms} $groups {
    lappend group_pins $sink [lmap iterm $iterms {sta::find_pin [$iterm getName]}]
  }

  # A delay chain ahead of the trunk's first split brings the latest group to the target
  set centre [[$block findInst clk_port_t] getLocation]
  set chain 0
  for {set step 0} {$step < 8} {incr step} {
    set means [group_means $group_pins]
    set deficit [expr {$target - [tcl::mathfunc::max {*}$means]}]
    if {$deficit < $delay_step_ps / 2.0} {
      break
    }
    set count [expr {max(1, int($deficit / $delay_step_ps))}]
    for {set k 0} {$k < $count} {incr k} {
      set load [[$block findInst clk_port_t] findITerm A]
      set x [expr {[lindex $centre 0] / double($dbu) - 2.0 * ($chain % 12 + 1)}]
      set y [expr {[lindex $centre 1] / double($dbu) + 1.08 * ($chain / 12)}]
      insert_buffer -buffer_cell $delay_buffer -net [[$load getNet] getName] -load_pins [list [sta::find_pin [$load getName]]] \
        -location [list $x $y] -buffer_name clk_port_delay_$chain -net_name clk_port_delay_${chain}_net
      incr chain
    }
    estimate_parasitics -placement
  }

  # Then a few delay buffers ahead of each group that is still early
  set local 0
  for {set step 0} {$step < 8} {incr step} {
    set means [group_means $group_pins]
    set inserted 0
    foreach {sink pins} $group_pins mean $means {
      set deficit [expr {$target - $mean}]
      if {$deficit < $delay_step_ps * 0.6} {
        continue
      }
      set count [expr {max(1, int($deficit / $delay_step_ps))}]
      lassign [[$sink getInst] getLocation] ix iy
      for {set k 0} {$k < $count} {incr k} {
        set x [expr {$ix / double($dbu) - 1.5 * ($k + 1)}]
        insert_buffer -buffer_cell $delay_buffer -net [[$sink getNet] getName] -load_pins [list [sta::find_pin [$sink getName]]] \
          -location [list $x [expr {$iy / double($dbu) + 2.0}]] -buffer_name clk_port_local_$local -net_name clk_port_local_${local}_net
        incr local
      }
      incr inserted
    }
    if {!$inserted} {
      break
    }
    estimate_parasitics -placement
  }
  detailed_placement {*}$clock_place_args
  estimate_parasitics -placement

  set means [group_means $group_pins]
  set all {}
  foreach {sink pins} $group_pins {
    lappend all {*}$pins
  }
  set values [lmap pin $all {pin_arrival_ps $pin}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set report [open $summary a]
  puts $report [format "  request-port trunk: %d gates and %d ungated groups off the builder's tree (%d buffers removed); %d delay buffers ahead of the trunk, %d ahead of groups" \
    [dict size $gated] [dict size $ungated] $removed $chain $local]
  puts $report [format "  request-port registers at SS: %.1f to %.1f ps (mean %.1f), groups %.1f to %.1f ps, target %.1f ps (other registers' mean)" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
  close $report
}
