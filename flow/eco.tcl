# Buffers and threshold-voltage swaps on the routed database against extracted parasitics
# Where the settings ask for it, slew and hold repair come first and are routed
# incrementally (eco_route.tcl). A swap keeps the cell's footprint and pins, so no wire
# moves and only the GDS changes. Setup misses at SS take SLVT cells on their path and
# hold misses take RVT ones, each swap kept only if the other check holds.
set summary $::env(OUT)/eco_summary.txt

# Routing ECO
# It runs in sessions of its own, placing and then routing, so that this one opens the
# rerouted database and the router's memory is freed before the swaps. It is off by
# default, because the router's first pass covers the whole block however few nets
# changed, which costs about as much as the route stage's first pass.
source $::env(SETTINGS)
source $::env(FLOW_DIR)/backend_$::env(LEVEL).tcl
if {[file exists $::env(FLOW_DIR)/eco_$::env(LEVEL).tcl]} {
  source $::env(FLOW_DIR)/eco_$::env(LEVEL).tcl
}
if {![info exists eco_route]} {
  set eco_route 0
}
if {![info exists ::env(ECO_APPLY)]} {
  file delete $summary $::env(OUT)/eco_placed.odb $::env(OUT)/eco_route.odb
  if {$eco_route} {
    foreach {step in} [list place $::env(IN) route $::env(OUT)/eco_placed.odb] {
      if {[catch {exec env ECO_STEP=$step IN=$in openroad -no_init -exit $::env(FLOW_DIR)/eco_route.tcl \
          > $::env(OUT)/eco_$step.log 2>@1}]} {
        error "routing ECO failed in its $step session, see eco_$step.log"
      }
    }
    set ::env(IN) $::env(OUT)/eco_route.odb
  }
}

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/backend_$level.tcl
set block [ord::get_db_block]

source $::env(FLOW_DIR)/rvt.tcl

# Nets named after an instance
# SPEF names a net's inner nodes NET:N, which a reader takes for pin N of the instance
# of that name, so such a net lost its parasitics (run 17: the request-port trunk's
# delay buffers, STA-1652). Both sessions rename them, so the swaps and eco.odb agree.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# The swaps are written as a script and applied by another session to the database
# as routed, because extraction drops the router's patches from this one. That session
# needs the RVT Liberty too, or the timer's swap callback finds no cell.
if {[info exists ::env(ECO_APPLY)]} {
  source $out/eco_swaps.tcl
  write_db $out/eco.odb
  exit
}

# Extracted parasitics, as the final stage makes them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner $corners {
  read_spef -corner $corner $out/eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists eco_flat_budgets] && $eco_flat_budgets} {
  source $::env(FLOW_DIR)/flat_budgets.tcl
  add_flat_budgets $out/eco.spef eco
}
report_slacks $summary [expr {$eco_route ? "after the routing ECO, extracted" : "routed, extracted"}]

set eco_margin_ps 3
if {![info exists eco_rounds]} {
  set eco_rounds 400
}

# Each round times the design again, which at the top takes seconds, so the stage
# stops mending after eco_minutes and reports what is left
if {![info exists eco_minutes]} {
  set eco_minutes 15
}
set eco_deadline [expr {[clock seconds] + 60 * $eco_minutes}]
proc worst_ps {corner type} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $type]}]
}

# LVT cells on a path's data part. The pins run from the endpoint back through the
# launching register into its clock tree, so the walk stops at the first register or
# macro, which is taken too where launch is set.
proc path_cells {path_end launch} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[$pin is_top_level_port]} {
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master] || [regexp {^(ICG|DHL|DLL|ASYNC)} $master]} {
      break
    }
    if {[regexp {^(SDF|DFF)} $master]} {
      if {$launch && [string match *_ASAP7_75t_L $master]} {
        lappend cells $inst
      }
      break
    }
    # The kit's fast RVT Liberty times XOR, XNOR and half adders by other arcs than its
    # slow one
    if {[regexp {^(TIE|XOR|XNOR|HA)} $master]} {
      continue
    }
    if {[string match *_ASAP7_75t_L $master] && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# Worst slack of one check through the cell's outputs, in the SDC's unit (ps)
proc through_ps {inst type} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [sta::find_pin [$iterm getName]] [expr {$type eq "max" ? "slack_max" : "slack_min"}]]
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc swap {inst flavor} {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$flavor target
  set cell [get_lib_cells -quiet */$target]
  if {![llength $cell]} {
    return ""
  }
  replace_cell [get_cells [$inst getName]] [lindex $cell 0]
  return $master
}

# Worst slew (ps) at a cell's outputs and at the standard-cell pins that they drive. A
# hold swap to RVT weakens the driver, and run 25 ended with _51370_ (INVx3, RVT) at
# 326.2 ps against the Liberty's 320 ps on a 150 um net into a tile. The tiles' views
# set no transition limit of their own on their inputs.
proc cell_slew_ps {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![string match *_ASAP7_75t_* [[[$load getInst] getMaster] getName]]} {
        continue
      }
      set pin [sta::find_pin [$load getName]]
      foreach property {slew_max_rise slew_max_fall} {
        set worst [expr {max($worst, [get_property $pin $property])}]
      }
    }
  }
  return $worst
}

# Worst failing endpoint not given up yet, or nothing
proc next_end {type corner} {
  global eco_margin_ps given_up
  foreach path_end [find_timing_paths -path_delay $type -scenes $corner -group_path_count 200 \
      -endpoint_path_count 1 -sort_by_slack] {
    if {1e12 * [$path_end slack] >= $eco_margin_ps} {
      return ""
    }
    if {![dict exists $given_up [get_full_name [[$path_end path] pin]]]} {
      return $path_end
    }
  }
  return ""
}

# One endpoint: swap cells on its worst path until it meets the margin, keeping a swap
# only while the other check stays at its floor. Returns 0 when nothing is left to mend.
proc mend {type corner flavor other_type other_corner} {
  global eco_margin_ps swaps given_up
  set path_end [next_end $type $corner]
  if {$path_end eq ""} {
    return 0
  }
  # Path objects die with the next timing query, so everything is read from it first
  set endpoint [get_full_name [[$path_end path] pin]]
  set cells [path_cells $path_end [expr {$flavor eq "SL"}]]
  set floor [expr {min(0.0, [worst_ps $other_corner $other_type])}]
  set met 0
  foreach inst $cells {
    set local [expr {min(0.0, [through_ps $inst $other_type])}]
    set slew [expr {[info exists ::eco_slew_limit_ps] ? [cell_slew_ps $inst] : 0.0}]
    set old [swap $inst $flavor]
    if {$old eq ""} {
      continue
    }
    # Neither the design's worst slack of the other check nor that through this cell
    # may fall below where it stood, and the cell's slew stays under the guard band
    set slew_held 1
    if {[info exists ::eco_slew_limit_ps]} {
      set slew_held [expr {[cell_slew_ps $inst] <= max($slew, $::eco_slew_limit_ps - $::eco_slew_guard_ps)}]
    }
    if {[worst_ps $other_corner $other_type] < $floor || [through_ps $inst $other_type] < $local || !$slew_held} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$old] 0]
      continue
    }
    lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
    set now [find_timing_paths -path_delay $type -scenes $corner -to [sta::find_pin $endpoint] -endpoint_path_count 1]
    if {[llength $now] && 1e12 * [[lindex $now 0] slack] >= $eco_margin_ps} {
      set met 1
      break
    }
  }
  if {!$met} {
    dict set given_up $endpoint 1
  }
  return 1
}

# Setup at SS against hold at FF, then hold at each corner against setup at SS
set swaps {}
set given_up {}
# Setup gets half of the time, so that hold, which swaps can mend more often, gets its turn
set setup_deadline [expr {[clock seconds] + 30 * $eco_minutes}]
for {set round 0} {$round < $eco_rounds && [clock seconds] < $setup_deadline && [mend max ss SL min ff]} {incr round} {}
set setup_stop [expr {[clock seconds] >= $setup_deadline ? ", setup mending stopped at half time" : ""}]
foreach corner $corners {
  set given_up {}
  for {set round 0} {$round < $eco_rounds && [clock seconds] < $eco_deadline && [mend min $corner R max ss]} {incr round} {}
}
set timed_out [expr {[clock seconds] >= $eco_deadline}]

# Slew, where the level's ECO settings give a limit
# Drivers still over the limit, or within the guard band of it, take the faster flavour of
# the same footprint (RVT to LVT, LVT to SLVT), kept only where hold at each corner stays
# at its floor. Rerouted nets are not repaired again after the routing ECO, and run 25
# left three drivers into tile inputs at 320.2 to 333.4 ps at SS.
proc slew_drivers {} {
  set drivers {}
  set margin [expr {$::eco_slew_limit_ps - $::eco_slew_guard_ps}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_* [[$inst getMaster] getName]] && [cell_slew_ps $inst] > $margin} {
      lappend drivers $inst
    }
  }
  return $drivers
}

proc faster_flavor {master} {
  foreach {from to} {R L L SL} {
    if {[string match *_ASAP7_75t_$from $master]} {
      return $to
    }
  }
  return ""
}

set slew_swaps 0
set slew_left {}
foreach inst [expr {[info exists eco_slew_limit_ps] ? [slew_drivers] : {}}] {
  set floors {}
  foreach corner $corners {
    dict set floors $corner [expr {min(0.0, [worst_ps $corner min])}]
  }
  set before [cell_slew_ps $inst]
  while {[cell_slew_ps $inst] > $eco_slew_limit_ps - $eco_slew_guard_ps} {
    set flavor [faster_flavor [[$inst getMaster] getName]]
    set old [expr {$flavor eq "" ? "" : [swap $inst $flavor]}]
    if {$old eq ""} {
      break
    }
    set held 1
    foreach corner $corners {
      if {[worst_ps $corner min] < [dict get $floors $corner]} {
        set held 0
      }
    }
    if {!$held} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$old] 0]
      break
    }
    lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
    incr slew_swaps
  }
  set after [cell_slew_ps $inst]
  utl::info FLW 6 [format "slew at %s (%s): %.1f to %.1f ps" [$inst getName] [[$inst getMaster] getName] $before $after]
  if {$after > $eco_slew_limit_ps} {
    lappend slew_left [$inst getName]
  }
}

set file [open $out/eco_swaps.tcl w]
puts $file "# Vt swaps of the ECO stage, applied to the routed database"
puts $file "set db \[ord::get_db\]"
foreach entry $swaps {
  lassign $entry name master
  puts $file "\[\$block findInst {$name}\] swapMaster \[\$db findMaster $master\]"
}
close $file
set stop [expr {$timed_out ? "$setup_stop, stopped after $eco_minutes min" : $setup_stop}]
report_slacks $summary "after [llength $swaps] swaps ($slew_swaps for slew, [llength $slew_left] drivers still over the slew limit), [dict size $given_up] hold endpoints of the last corner left$stop"
tee -file $summary -append -quiet {report_check_types -max_slew -max_capacitance -violators}

exec env ECO_APPLY=1 openroad -no_init -exit $::env(FLOW_DIR)/eco.tcl > $out/eco_apply.log 2>@1
