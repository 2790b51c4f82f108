# Hand-off views of one level, one kind of view per session
set view $::env(VIEW)
set level $::env(LEVEL)
set views $::env(VIEWS_DIR)

# Abstract with the whole outline obstructed, and netlists
# The netlist without supplies leaves out taps, fillers and decaps like final.v. The one
# with supplies keeps every instance, so that it matches the GDS for LVS.
if {$view eq "layout"} {
  read_db $::env(IN)
  source $::env(FLOW_DIR)/lef_outline.tcl
  write_outline_lef $views/$level.lef

  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict set physical $master 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $views/$level.v
  write_verilog -include_pwr_gnd $views/${level}_pg.v
  exit
}

# Constraints as sign-off reads them, resolved on the built tree
# SIGNOFF_MODE holds scan_en in func, as sign-off does. The reference pins of the port
# budgets are chosen with the slow and fast corners loaded together.
if {$view eq "sdc"} {
  set ::SIGNOFF_MODE $::env(MODE)
}

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/rvt.tcl

foreach corner $corners {
  read_spef -corner $corner [string map [list %c $corner] $::env(SPEF)]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# write_sdc gives values in the session's units (ps and fF) but no set_units, so it is
# added after current_design. The derates on library cells come out once per loaded
# library (sae_tile_ss/sae_tile), so they are widened back to any library, as in the
# project's SDC, to reach the typical views too.
if {$view eq "sdc"} {
  set file $views/${level}_$::env(MODE).sdc
  write_sdc -no_timestamp -digits 4 $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set result {}
  set derates {}
  foreach line $lines {
    if {[regexp {^set_timing_derate } $line]} {
      regsub {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
      if {[dict exists $derates $line]} {
        continue
      }
      dict set derates $line 1
    }
    lappend result $line
    if {[regexp {^current_design } $line]} {
      lappend result "set_units -time ps -capacitance fF"
    }
  }
  set channel [open $file w]
  puts -nonewline $channel [join $result \n]
  close $channel
  exit
}

# Timing model of one corner
# Only this corner is loaded, or the fast view would get the slow clock to output. The
# session runs with VIEWS set, so the tile's SDC leaves out the clock driver that the
# model would add to every arc.
set corner [lindex $corners 0]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# Slew at each clock port from the clock driver that the model leaves out. The flat sessions
# that move the model's arcs drive the clock ports with these slews and no driver, so that
# the chip's own clock buffer is not counted twice.
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
if {![regexp {if \{!\[info exists ::sae_views\]\} \{\n(.*?)\n\}} $text -> drivers]} {
  error "no clock driver block in $::env(SDC)"
}
eval $drivers
report_worst_slack -max > /dev/null
set channel [open $views/clock_slews_$corner.txt w]
foreach clock [all_clocks] {
  foreach port [$clock sources] {
    foreach side {max min} {
      foreach edge {rise fall} {
        puts $channel "[get_full_name $port] $edge $side [get_property $port slew_${side}_$edge]"
      }
    }
  }
}
close $channel
