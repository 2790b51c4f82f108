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
    error "no capacitance or resistance unit in $file"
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
    error "[dict size $instance_keys] of [llength $instances] tiles named in $top_spef"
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

# One SPEF, under an instance's path where one is given
proc read_parasitics {file {path ""}} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  if {$path eq ""} {
    set read [read_spef $file]
  } else {
    set read [read_spef -path $path $file]
  }
  sta::set_path_divider /
  if {!$read} {
    error "read_spef $file $path"
  }
}
