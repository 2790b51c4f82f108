# Flat setup and hold of the top and its tiles, one corner and one mode
# Usage: VIEWS=... REPORTS=... CORNER=ss|ff MODE=func|shift SDC=... LIB_DIR=... FLOW_HOME=...
#        sta -no_init -exit scripts/timing_flat.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
set reports $::env(REPORTS)
set session ${corner}_$mode
set unannotated_limit 0

proc refuse {reason} {
  puts "TIMING FAIL: $reason"
  exit 1
}

# Libraries of the corner: LVT and SLVT, and the RVT logic that the ECO stage's hold swaps use
set libs [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_{LVT,SLVT,RVT}_[string toupper $corner]_nldm_*.lib]
set sram_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
if {[llength $libs] != 14 || ![file exists $sram_lib]} {
  refuse "expected 14 $corner libraries in $::env(LIB_DIR) and $sram_lib, found [llength $libs]"
}
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
read_liberty $sram_lib

# Both netlists, so every tile copy is timed through its own cells
foreach level {sae_tile sae} {
  foreach file [list $views/$level.v $views/${level}_$corner.spef] {
    if {![file exists $file]} {
      refuse "no $file"
    }
  }
}
read_verilog $views/sae_tile.v
read_verilog $views/sae.v
if {[catch {link_design -no_black_boxes sae} message]} {
  refuse "link: $message"
}
set tiles [get_cells -quiet -filter "ref_name == sae_tile" *]
if {[llength $tiles] != 8} {
  refuse "[llength $tiles] tile copies linked, not 8"
}
set unlinked 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    incr unlinked
    if {$unlinked <= 5} {
      puts "no Liberty cell: [get_full_name $instance] ([get_name [$instance cell]])"
    }
  }
}
puts "leaf instances [sta::network_leaf_instance_count], without Liberty cell $unlinked"
if {$unlinked} {
  refuse "$unlinked instances without a Liberty cell"
}

# Tile boundary parasitics
source flow/boundary_spef.tcl

set boundary $views/boundary_$corner.spef
if {[catch {join_boundary $views/sae_$corner.spef $views/sae_tile_$corner.spef \
    [lmap tile $tiles {get_full_name $tile}] $boundary} result]} {
  refuse $result
}
lassign $result joined missing clocks
puts "nets through tile pins joined $joined, tile pins without parasitics $missing"
if {$joined == 0 || $missing} {
  refuse "$missing tile pins without a net in $views/sae_tile_$corner.spef"
}

# Parasitics, the top's, one copy of the tile's for each instance and the joined nets
read_parasitics $views/sae_$corner.spef
foreach tile $tiles {
  read_parasitics $views/sae_tile_$corner.spef [get_full_name $tile]
}
read_parasitics $boundary

# A driver without a load (an unused input, a clock tree's dummy load) has nothing to annotate
report_parasitic_annotation -report_unannotated > $reports/${session}_annotation.txt
set floating 0
set unannotated {}
foreach line [split [read [open $reports/${session}_annotation.txt]] "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr floating
  } else {
    lappend unannotated $name
  }
}
puts "drivers without parasitics [llength $unannotated], with no load $floating, at most $unannotated_limit"
foreach name [lrange $unannotated 0 4] {
  puts "  no parasitics: $name"
}
if {[llength $unannotated] > $unannotated_limit} {
  refuse "[llength $unannotated] drivers without parasitics"
}

# Constraints as sign-off reads them: the mode held, clocks propagated, budgets from the mean arrival
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER [string toupper $corner] SIGNOFF_ROLE [dict get {ss slow ff fast} $corner]] {
  set ::$name $value
  set ::env($name) $value
}
if {![file exists $::env(SDC)]} {
  refuse "no $::env(SDC)"
}
if {[catch {source $::env(SDC)} message]} {
  refuse "$::env(SDC): $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's port loads reach the timer only when the top's SPEF is read after them
read_parasitics $views/sae_$corner.spef
read_parasitics $boundary

# Each tile's clock net must carry both halves, or the timer is not using the joined nets
foreach {tile clock} $clocks {
  lassign $clock net total
  report_net -digits 3 $net > $reports/${session}_clock_net.txt
  set report [open $reports/${session}_clock_net.txt]
  set wire -1
  regexp {Wire capacitance: ([0-9.]+)} [read $report] -> wire
  close $report
  set joined_ff [expr {1e15 * $total}]
  if {abs($wire - $joined_ff) > 0.01 * $joined_ff} {
    refuse "clock net $net of $tile has $wire fF of wire, not the [format %.3f $joined_ff] fF joined"
  }
}
puts "clock nets of [dict size $clocks] tiles carry both halves"

foreach {name pin} [array get ::clock_arrival::chosen] {
  puts "budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}

# Endpoints without a check and register clock pins without a clock. The first stage of a
# reset synchronizer takes rst_n or presetn, which the SDC bounds by set_max_delay alone,
# and a flop whose D is tied has no path at all. Both are counted apart. The rest are
# listed for the comparison across modes, because OpenSTA stops the clock at every clock
# gate in shift. The reset ports reach the first stages through the input buffers that
# the flow adds at each port, and hold buffers: a D that a reset port reaches through
# buffers alone counts as a first stage, and one reached through any other cell does not.
proc port_through_buffers {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      return [lmap port [get_ports -quiet -of_objects $net] {get_full_name $port}]
    }
    if {[llength $drivers] != 1} {
      return ""
    }
    # A driver without a Liberty cell (a hierarchical instance's pin) ends the trace, and
    # so does any query that fails: the D then counts as unconstrained
    if {[catch {
      set cell [get_cells -of_objects $drivers]
      set buffer [get_property [lindex [get_lib_cells -of_objects $cell] 0] is_buffer]
    }] || !$buffer} {
      return ""
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [get_nets -quiet -of_objects $inputs]
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

check_setup -verbose -unconstrained_endpoints > $reports/${session}_unconstrained.txt
check_setup -verbose -no_clock > $reports/${session}_no_clock.txt
set tied 0
set from_reset 0
set unconstrained {}
foreach line [split [read [open $reports/${session}_unconstrained.txt]] "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![string match */D $name] || $pin eq ""} {
    lappend unconstrained $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set cell ""
  if {[llength $drivers] == 1} {
    set cell [get_cells -quiet -of_objects $drivers]
  }
  if {$cell ne "" && [string match TIE* [get_property $cell ref_name]]} {
    incr tied
  } elseif {[port_through_buffers $net] in {rst_n presetn}} {
    incr from_reset
  } else {
    lappend unconstrained $name
  }
}
set unclocked [regexp -all -inline -line {^  \S+$} [read [open $reports/${session}_no_clock.txt]]]
set list [open $reports/${session}_unconstrained.list w]
puts $list [join $unconstrained "\n"]
close $list
set list [open $reports/${session}_no_clock.list w]
puts $list [join [lmap name $unclocked {string trim $name}] "\n"]
close $list
puts "unconstrained endpoints [llength $unconstrained], with D from a reset port $from_reset, tied $tied"
puts "register clock pins without a clock [llength $unclocked]"

# Slack. With no path at all the timer gives an infinite slack.
set negative 0
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  if {$wns > 1e-6} {
    refuse "no $check paths"
  }
  puts [format "%s %s %s wns %.1f tns %.1f" $corner $mode $check [expr {$wns * 1e12}] [expr {$tns * 1e12}]]
  if {$wns < 0} {
    incr negative
  }
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  puts [format "worst %s path %s to %s, slack %.1f ps" $check [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/${session}_$check.rpt
  report_checks -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $reports/${session}_${check}_violators.txt
}

if {$negative} {
  puts "TIMING FAIL: negative slack"
  exit 1
}
puts "session $session clean"
