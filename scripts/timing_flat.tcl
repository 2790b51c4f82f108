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
# A net through a tile pin is two D_NETs, the top's up to the pin and the tile's from its port.
# How OpenSTA combines them depends on the order of reading, and once the top's SPEF is read
# again after the SDC, the tile's half of each clock entry and the top's half of each tile
# output are gone. That put hold into the SRAMs 150 ps worse than it is on run 12. Each such
# net is written again as one D_NET under the top's name, with both halves joined at the pin,
# and read last.
proc name_map {file} {
  set names {}
  set channel [open $file]
  while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {}
  while {[gets $channel line] >= 0 && [regexp {^(\*[0-9]+) (.*)$} $line -> key name]} {
    dict set names $key $name
  }
  close $channel
  return $names
}

# Capacitance and resistance units of a SPEF in farads and ohms
proc spef_units {file} {
  set scale {PF 1e-12 FF 1e-15 OHM 1.0 KOHM 1e3}
  set units {}
  set channel [open $file]
  while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*([CR])_UNIT\s+(\S+)\s+(\S+)} $line -> kind number unit]} {
      dict set units $kind [expr {$number * [dict get $scale [string toupper $unit]]}]
    }
  }
  close $channel
  if {[dict size $units] != 2} {
    refuse "no capacitance or resistance unit in $file"
  }
  return $units
}

# D_NETs with a connection line that matches one of the patterns, each as {CONN CAP RES}
proc net_blocks {file patterns} {
  set blocks {}
  set channel [open $file]
  set block {}
  set keep 0
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set block [list $line]
      set keep 0
      continue
    }
    if {$block eq ""} {
      continue
    }
    lappend block $line
    if {!$keep && [string index $line 0] eq "*"} {
      foreach pattern $patterns {
        if {[string match $pattern $line]} {
          set keep 1
        }
      }
    }
    if {[string match {\*END*} $line]} {
      if {$keep} {
        dict set blocks [lindex $block 0 1] [net_sections $block]
      }
      set block {}
    }
  }
  close $channel
  return $blocks
}

proc net_sections {block} {
  set sections [dict create *CONN {} *CAP {} *RES {}]
  set section ""
  foreach line [lrange $block 1 end] {
    set fields [regexp -all -inline {\S+} $line]
    if {$fields eq "" || [lindex $fields 0] eq "*END"} {
      continue
    }
    if {[dict exists $sections [lindex $fields 0]]} {
      set section [lindex $fields 0]
    } else {
      dict lappend sections $section $fields
    }
  }
  return $sections
}

proc mapped {token names} {
  if {[regexp {^(\*[0-9]+)(:.*)?$} $token -> key rest] && [dict exists $names $key]} {
    return [dict get $names $key]$rest
  }
  return $token
}

# Node of the joined net. Each half keeps its internal nodes, renumbered apart.
proc joined_node {token half} {
  dict with half {}
  if {[dict exists $junctions $token]} {
    return [dict get $junctions $token]
  }
  if {[regexp {^(\*[0-9]+):([0-9]+)$} $token -> key number] && $key eq $own} {
    return $net:[expr {$offset + $number}]
  }
  return $prefix[mapped $token $names]
}

# One half's connections, capacitances and resistors into the joined net. A coupling
# capacitance goes to ground on this net's node, as OpenSTA takes it anyway.
proc add_half {joinedVar sections half} {
  upvar $joinedVar joined
  set nodes {}
  foreach fields [dict get $sections *CONN] {
    dict set nodes [lindex $fields 1] 1
    if {[lindex $fields 0] eq "*I" && ![dict exists [dict get $half junctions] [lindex $fields 1]]} {
      dict lappend joined conn [lreplace $fields 1 1 [joined_node [lindex $fields 1] $half]]
    }
  }
  if {[dict get $half prefix] eq ""} {
    foreach fields [dict get $sections *CONN] {
      if {[lindex $fields 0] eq "*P"} {
        dict lappend joined conn [lreplace $fields 1 1 [joined_node [lindex $fields 1] $half]]
      }
    }
  }
  foreach fields [dict get $sections *RES] {
    dict set nodes [lindex $fields 1] 1
    dict set nodes [lindex $fields 2] 1
    dict lappend joined res [list [joined_node [lindex $fields 1] $half] [joined_node [lindex $fields 2] $half] \
      [expr {[dict get $half resistance] * [lindex $fields 3]}]]
  }
  foreach fields [dict get $sections *CAP] {
    set own [lindex $fields 1]
    if {[llength $fields] == 4 && ![dict exists $nodes $own]} {
      set own [lindex $fields 2]
    }
    set node [joined_node $own $half]
    set value [expr {[dict get $half capacitance] * [lindex $fields end]}]
    if {[dict exists $joined caps $node]} {
      set value [expr {$value + [dict get $joined caps $node]}]
    }
    dict set joined caps $node $value
  }
}

# Writes the joined nets of the tile instances, in the top's units, and returns {joined missing
# clocks}: the count of nets, the count of tile pins without a D_NET in the tile's SPEF, and for
# each instance the top's name of its clk net with the joined total in farads
proc join_boundary {top_spef tile_spef instances out_spef} {
  set top_names [name_map $top_spef]
  set tile_names [name_map $tile_spef]
  set top_units [spef_units $top_spef]
  set tile_units [spef_units $tile_spef]
  set instance_keys {}
  dict for {key name} $top_names {
    if {[string map {\\ ""} $name] in $instances} {
      dict set instance_keys $key $name
    }
  }
  if {[dict size $instance_keys] != [llength $instances]} {
    refuse "[dict size $instance_keys] of [llength $instances] tiles named in $top_spef"
  }

  set tile_blocks [net_blocks $tile_spef [list {\*P *}]]
  set port_nets {}
  dict for {key sections} $tile_blocks {
    foreach fields [dict get $sections *CONN] {
      if {[lindex $fields 0] eq "*P"} {
        dict set port_nets [lindex $fields 1] $key
      }
    }
  }
  set top_blocks [net_blocks $top_spef [lmap key [dict keys $instance_keys] {string cat "\\*I \\" $key ":*"}]]

  set channel [open $out_spef w]
  set header [open $top_spef]
  while {[gets $header line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    puts $channel $line
  }
  close $header

  set missing 0
  set clocks {}
  dict for {top_key sections} $top_blocks {
    set net [mapped $top_key $top_names]
    set crossings {}
    foreach fields [dict get $sections *CONN] {
      if {[regexp {^(\*[0-9]+):(.*)$} [lindex $fields 1] -> key port] && [dict exists $instance_keys $key]} {
        lappend crossings $key $port $net:[expr {900000 + [llength $crossings] / 3}]
      }
    }

    set joined [dict create conn {} caps {} res {}]
    set junctions {}
    foreach {key port junction} $crossings {
      dict set junctions $key:$port $junction
    }
    add_half joined $sections [dict create net $net own $top_key offset 100000 names $top_names \
      prefix "" junctions $junctions capacitance 1.0 resistance 1.0]

    set offset 200000
    set clock_tiles {}
    foreach {key port junction} $crossings {
      if {![dict exists $port_nets $port]} {
        incr missing
        continue
      }
      set tile_key [dict get $port_nets $port]
      add_half joined [dict get $tile_blocks $tile_key] [dict create net $net own $tile_key offset $offset \
        names $tile_names prefix [dict get $instance_keys $key]/ junctions [dict create $port $junction] \
        capacitance [expr {[dict get $tile_units C] / [dict get $top_units C]}] \
        resistance [expr {[dict get $tile_units R] / [dict get $top_units R]}]]
      incr offset 100000
      if {$port eq "clk"} {
        lappend clock_tiles [string map {\\ ""} [dict get $instance_keys $key]]
      }
    }

    set total [tcl::mathop::+ 0.0 {*}[dict values [dict get $joined caps]]]
    foreach instance $clock_tiles {
      dict set clocks $instance [list [string map {\\ ""} $net] [expr {$total * [dict get $top_units C]}]]
    }
    puts $channel "*D_NET $net [format %g $total]\n*CONN"
    foreach fields [dict get $joined conn] {
      puts $channel [join $fields]
    }
    puts $channel "*CAP"
    set index 0
    dict for {node value} [dict get $joined caps] {
      puts $channel "[incr index] $node [format %g $value]"
    }
    puts $channel "*RES"
    set index 0
    foreach resistor [dict get $joined res] {
      lassign $resistor first second value
      puts $channel "[incr index] $first $second [format %g $value]"
    }
    puts $channel "*END\n"
  }
  close $channel
  return [list [dict size $top_blocks] $missing $clocks]
}

set boundary $views/boundary_$corner.spef
lassign [join_boundary $views/sae_$corner.spef $views/sae_tile_$corner.spef \
  [lmap tile $tiles {get_full_name $tile}] $boundary] joined missing clocks
puts "nets through tile pins joined $joined, tile pins without parasitics $missing"
if {$joined == 0 || $missing} {
  refuse "$missing tile pins without a net in $views/sae_tile_$corner.spef"
}

# Parasitics, the top's, one copy of the tile's for each instance and the joined nets
proc read_parasitics {file {path ""}} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  if {$path eq ""} {
    set read [read_spef $file]
  } else {
    set read [read_spef -path $path $file]
  }
  sta::set_path_divider /
  if {!$read} {
    refuse "read_spef $file $path"
  }
}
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
