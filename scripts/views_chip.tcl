# The top's Liberty views in a chip wrapper, timed through the views and flat, port by port
# Usage: [CORNERS="ss ff"] [LOADS="sdc bare"] [VIEWS=build/views] [OUT=build/checks/views_chip] [THREADS=4]
#        [STEPS="views flat compare"] [LATE_LIB=... EARLY_LIB=...] [CLOCK_DRIVER=0] [REPORT_PORTS=...]
#        sta -no_init -no_splash -exit scripts/views_chip.tcl
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set views [file normalize [setting VIEWS $root/build/views]]
set out [file normalize [setting OUT $root/build/checks/views_chip]]
set sdc_file [file normalize [setting SDC $root/constraints/sae_func.sdc]]
set lib_dir [file normalize [setting LIB_DIR $root/build/flow/lib]]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set threads [setting THREADS 4]
set session [setting SESSION driver]
set chip_register DFFHQNx1_ASAP7_75t_L

proc refuse {reason} {
  puts "VIEWS CHIP FAIL: $reason"
  exit 1
}

# Ports of the top
proc top_ports {netlist} {
  set ports {}
  set channel [open $netlist]
  set started 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction - high low name]} {
      set started 1
      if {$high eq ""} {
        lappend ports $name $direction
      } else {
        for {set bit [expr {max($high, $low)}]} {$bit >= min($high, $low)} {incr bit -1} {
          lappend ports "$name\[$bit\]" $direction
        }
      }
    } elseif {$started} {
      break
    }
  }
  close $channel
  if {![llength $ports]} {
    refuse "no port declarations in $netlist"
  }
  return $ports
}

# Block constraints as data
# The SDC is run in a second interpreter in which each constraint command only records its
# arguments and each object query returns its kind and patterns. The sign-off branch of the
# functional mode is taken, and the clock ports keep their driving cell.
proc record_call {name args} {
  lappend ::sdc_calls [list $name {*}$args]
  return ""
}
proc object_query {kind args} {
  set patterns {}
  foreach arg $args {
    if {[string index $arg 0] ne "-"} {
      lappend patterns {*}$arg
    }
  }
  if {$kind eq "clocks" && ![llength $patterns]} {
    set patterns *
  }
  return [list $kind {*}$patterns]
}
proc split_call {call} {
  set options {}
  set values {}
  set arguments [lrange $call 1 end]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set arg [lindex $arguments $index]
    if {$arg in {-clock -name -period -lib_cell -pin -from -to -through -waveform}} {
      dict set options $arg [lindex $arguments [incr index]]
    } elseif {[regexp {^-[a-z_]+$} $arg]} {
      dict set options $arg 1
    } else {
      lappend values $arg
    }
  }
  return [list $options $values]
}
proc block_constraints {file} {
  set ::sdc_calls {}
  set parser [interp create]
  foreach name {create_clock set_clock_uncertainty set_driving_cell set_load set_input_delay set_output_delay
    set_case_analysis set_false_path set_max_delay set_timing_derate set_units} {
    $parser alias $name record_call $name
  }
  foreach {name kind} {get_ports ports get_clocks clocks all_clocks clocks get_lib_cells lib_cells} {
    $parser alias $name object_query $kind
  }
  $parser eval {
    rename source original_source
    proc source {file} {}
    proc at_mean_arrival {clock} { return [list -clock [list clocks $clock]] }
    proc unknown {args} { return "" }
    set ::SIGNOFF_MODE func
  }
  if {[catch {$parser eval [list original_source $file]} message]} {
    refuse "$file: $message"
  }
  interp delete $parser
  return $::sdc_calls
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {$name eq $pattern || [string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Clocks, port clocks, loads and exceptions of the block, from its SDC
set calls [block_constraints $sdc_file]
set clocks {}
set port_clock {}
set port_load {}
set constant_ports {}
set hold_free_ports {}
set clock_driver {}
set derates {}
set uncertainty {}
foreach {name direction} [top_ports $views/sae/sae.v] {
  dict set port_direction $name $direction
}
foreach call $calls {
  lassign [split_call $call] options values
  set objects [lindex $values end]
  set kind [lindex $objects 0]
  switch [lindex $call 0] {
    create_clock {
      dict set clocks [dict get $options -name] [list [dict get $options -period] [lrange $objects 1 end]]
    }
    set_clock_uncertainty {
      dict set uncertainty [expr {[dict exists $options -hold] ? "hold" : "setup"}] [lindex $values 0]
    }
    set_driving_cell {
      foreach port [dict keys $port_direction] {
        if {[matches $port [lrange $objects 1 end]]} {
          dict set clock_driver $port [list [dict get $options -lib_cell] [dict get $options -pin]]
        }
      }
    }
    set_load {
      foreach port [dict keys $port_direction] {
        if {[matches $port [lrange $objects 1 end]]} {
          dict set port_load $port [lindex $values 0]
        }
      }
    }
    set_input_delay - set_output_delay {
      set clock [lindex [dict get $options -clock] 1]
      foreach port [dict keys $port_direction] {
        if {[matches $port [lrange $objects 1 end]]} {
          dict set port_clock $port $clock
        }
      }
    }
    set_case_analysis {
      foreach port [dict keys $port_direction] {
        if {[matches $port [lrange $objects 1 end]]} {
          lappend constant_ports $port
        }
      }
    }
    set_false_path {
      if {[dict exists $options -hold] && [dict exists $options -from] && [lindex [dict get $options -from] 0] eq "ports"} {
        foreach port [dict keys $port_direction] {
          if {[matches $port [lrange [dict get $options -from] 1 end]]} {
            lappend hold_free_ports $port
          }
        }
      }
    }
    set_timing_derate {
      lappend derates [list [dict keys $options] [lindex $values 0] [expr {$kind eq "lib_cells" ? [lindex $objects 1] : ""}]]
    }
  }
}
if {![dict size $clocks] || [dict size $uncertainty] != 2 || ![llength $derates]} {
  refuse "$sdc_file gave [dict size $clocks] clocks, [dict size $uncertainty] uncertainties, [llength $derates] derates"
}
set clock_ports {}
dict for {clock entry} $clocks {
  lappend clock_ports {*}[lindex $entry 1]
  if {![dict exists $clock_driver [lindex $entry 1]]} {
    refuse "clock port [lindex $entry 1] has no driving cell in $sdc_file"
  }
}

# The reset ports carry no input delay, only a bound from the port to both domains. Each is
# launched from the domain that it resets, and its hold stays free as in the block.
foreach {port clock} {rst_n clk presetn pclk} {
  if {[dict exists $port_direction $port] && ![dict exists $port_clock $port]} {
    dict set port_clock $port $clock
  }
}

# One chip register on every data port
set data_ports {}
set left_out {}
dict for {port direction} $port_direction {
  if {$port in $clock_ports} {
    continue
  }
  if {$port in $constant_ports || ![dict exists $port_clock $port]} {
    lappend left_out $port
    continue
  }
  set net [string map {[ _ ] ""} $port]
  set register [expr {$direction eq "input" ? "launch_$net" : "capture_$net"}]
  lappend data_ports [list $port $direction [dict get $port_clock $port] $register $net]
}

proc chip_netlist {file} {
  set channel [open $file w]
  set chip_ports {din}
  dict for {clock entry} $::clocks {
    lappend chip_ports [lindex $entry 1] [lindex $entry 1]_registers
  }
  puts $channel "module sae_chip ([join $chip_ports {, }]);"
  foreach port $chip_ports {
    puts $channel "  input $port;"
  }
  set connections {}
  foreach entry $::data_ports {
    lassign $entry port direction clock register net
    set clock_port [lindex [dict get $::clocks $clock] 1]_registers
    puts $channel "  wire $net;"
    if {$direction eq "input"} {
      puts $channel "  $::chip_register $register (.CLK($clock_port), .D(din), .QN($net));"
    } else {
      puts $channel "  $::chip_register $register (.CLK($clock_port), .D($net));"
    }
    if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} {
      dict set connections $bus $bit $net
    } else {
      dict set connections $port "" $net
    }
  }
  set pins {}
  foreach port $::clock_ports {
    lappend pins ".$port\($port\)"
  }
  dict for {bus bits} $connections {
    if {[dict exists $bits ""]} {
      lappend pins ".$bus\([dict get $bits ""]\)"
      continue
    }
    set width [expr {[tcl::mathfunc::max {*}[dict keys $bits]] + 1}]
    set nets {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
      if {[dict exists $bits $bit]} {
        lappend nets [dict get $bits $bit]
      } else {
        lappend nets "1'bz"
      }
    }
    lappend pins ".$bus\({[join $nets {, }]}\)"
  }
  puts $channel "  sae u_sae ([join $pins {, }]);"
  puts $channel "endmodule"
  close $channel
}

# Chip constraints
# The sae clock pins are driven as the block SDC drives its clock ports. The chip registers
# hang on ports of their own in the same clocks with an ideal edge, because some 2,800 clock
# pins on the sae clock net would give its pin a slew that no view is made for.
proc chip_constraints {model} {
  dict for {clock entry} $::clocks {
    lassign $entry period port
    create_clock -name $clock -period $period [get_ports [list $port ${port}_registers]]
    lassign [dict get $::clock_driver $port] cell pin
    if {[setting CLOCK_DRIVER 1]} {
      set_driving_cell -lib_cell $cell -pin $pin [get_ports $port]
    }
  }
  set_clock_uncertainty -setup [dict get $::uncertainty setup] [all_clocks]
  set_clock_uncertainty -hold [dict get $::uncertainty hold] [all_clocks]
  set_propagated_clock [all_clocks]

  # The block's clocks are asynchronous to each other, and crossings are the block's own
  set groups {}
  foreach clock [dict keys $::clocks] {
    lappend groups -group $clock
  }
  set_clock_groups -asynchronous {*}$groups

  # Hold of the reset ports is free in the block too
  foreach entry $::data_ports {
    if {[lindex $entry 0] in $::hold_free_ports} {
      set_false_path -hold -from [get_cells [lindex $entry 3]]
    }
  }

  # Derates of the block SDC. In the views session they reach the chip registers alone,
  # since the view's figures already carry them. A derate without a type leaves cell checks
  # alone in OpenSTA, but one that has it would scale the sae constraints, which hold the
  # block's clock latency, so both types are pinned to 1.0 on the instance.
  foreach derate $::derates {
    lassign $derate flags value pattern
    if {$pattern eq ""} {
      set_timing_derate {*}$flags $value
    } else {
      set cells [get_lib_cells -quiet $pattern]
      if {[llength $cells]} {
        set_timing_derate {*}$flags $value $cells
      }
    }
  }
  if {$model eq "views"} {
    foreach type {-cell_delay -cell_check} {
      set_timing_derate $type -early 1.0 [get_cells u_sae]
      set_timing_derate $type -late 1.0 [get_cells u_sae]
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
}

# Extra capacitance on each chip output net, in farads: up to the block SDC's load, or none
proc extra_load {port load} {
  if {$load eq "bare" || ![dict exists $::port_load $port]} {
    return 0.0
  }
  set pin_cap [get_property [lindex [get_lib_pins */$::chip_register/D] 0] capacitance]
  return [expr {max(0.0, [dict get $::port_load $port] - $pin_cap) * 1e-15}]
}

# Paths of a few ports in full, to read the two sessions side by side
proc port_paths {file} {
  set channel [open $file w]
  close $channel
  foreach port [setting REPORT_PORTS {req0_valid scan_out[8] host_data[250] apb_prdata[24]}] {
    set entry [lsearch -exact -index 0 -inline $::data_ports $port]
    if {$entry eq ""} {
      continue
    }
    set register [lindex $entry 3]
    foreach side {max min} {
      if {[lindex $entry 1] eq "input"} {
        report_checks -from [get_cells $register] -path_delay $side -format full_clock_expanded \
          -fields {slew cap input_pin} -digits 2 >> $file
      } else {
        report_checks -to [get_pins $register/D] -path_delay $side -format full_clock_expanded \
          -fields {slew cap input_pin} -digits 2 >> $file
      }
    }
  }
}

# Worst slack of every data port, at its chip register
proc port_slacks {file} {
  set channel [open $file w]
  foreach entry $::data_ports {
    lassign $entry port direction clock register
    set pin [get_pins $register/[expr {$direction eq "input" ? "QN" : "D"}]]
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {$slack eq "" || abs($slack) > 1e20} {
        set slack none
      } else {
        set slack [format %.3f $slack]
      }
      puts $channel "$port $direction $clock $check $slack"
    }
  }
  close $channel
}

proc read_kit {corner with_sram} {
  set libs [glob -nocomplain $::lib_dir/asap7sc7p5t_*_{LVT,SLVT,RVT}_[string toupper $corner]_nldm_*.lib]
  if {[llength $libs] != 14} {
    refuse "expected 14 $corner libraries in $::lib_dir, found [llength $libs]"
  }
  if {$with_sram} {
    lappend libs $::flow_home/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
  }
  suppress_msg 1212
  foreach lib $libs {
    if {![file exists $lib]} {
      refuse "no $lib"
    }
    read_liberty $lib
  }
}

proc check_linked {} {
  set unlinked 0
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
      incr unlinked
    }
  }
  puts "leaf instances [sta::network_leaf_instance_count], without Liberty cell $unlinked"
  if {$unlinked} {
    refuse "$unlinked instances without a Liberty cell"
  }
}

proc clock_pin_report {label} {
  foreach port $::clock_ports {
    set pin [get_pins u_sae/$port]
    puts [format "%s %s slew max %.1f ps, arrival max %.1f ps, min %.1f ps" $label [get_full_name $pin] \
      [get_property $pin slew_max] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# Views session
if {$session eq "views"} {
  set corner $::env(CORNER)
  set late [setting LATE_LIB $views/sae/sae_$corner.lib]
  set early [setting EARLY_LIB $views/sae/sae_${corner}_early.lib]
  foreach file [list $late $early $out/sae_chip.v] {
    if {![file exists $file]} {
      refuse "no $file"
    }
  }
  read_kit $corner 0
  read_liberty -max $late
  read_liberty -min $early
  read_verilog $out/sae_chip.v
  if {[catch {link_design sae_chip} message]} {
    refuse "link: $message"
  }
  check_linked
  chip_constraints views

  # The early library must serve min analysis. Each output's clock to output, min against
  # max at the sae pin, must differ by what the two tables give at that load.
  foreach load [split [setting LOADS "sdc bare"]] {
    set spef $out/views_${corner}_$load.spef
    set channel [open $spef w]
    puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"sae_chip\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
    puts $channel "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    foreach entry $data_ports {
      lassign $entry port direction clock register net
      if {$direction ne "output"} {
        continue
      }
      set extra [expr {1e15 * [extra_load $port $load]}]
      puts $channel "*D_NET $net $extra\n*CONN\n*I u_sae:$port O\n*I $register:D I\n*CAP\n1 $register:D $extra"
      puts $channel "*RES\n1 u_sae:$port $register:D 0.001\n*END\n"
    }
    close $channel
    if {![read_spef $spef]} {
      refuse "read_spef $spef"
    }
    clock_pin_report "$corner $load"
    set probe [get_pins u_sae/req0_valid]
    puts [format "$corner $load u_sae/req0_valid arrival rise max %.3f min %.3f ps" \
      [get_property $probe arrival_max_rise] [get_property $probe arrival_min_rise]]
    port_slacks $out/views_${corner}_$load.txt
    port_paths $out/views_${corner}_${load}_paths.txt
    puts "slacks written to $out/views_${corner}_$load.txt"
  }
  exit 0
}

# Flat session
if {$session eq "flat"} {
  set corner $::env(CORNER)
  catch {
    set channel [open /proc/self/oom_score_adj w]
    puts $channel 1000
    close $channel
  }

  source $root/flow/boundary_spef.tcl

  set top_spef $views/sae/sae_$corner.spef
  set tile_spef $views/sae_tile/sae_tile_$corner.spef
  foreach file [list $views/sae/sae.v $views/sae_tile/sae_tile.v $top_spef $tile_spef $out/sae_chip.v] {
    if {![file exists $file]} {
      refuse "no $file"
    }
  }
  read_kit $corner 1
  read_verilog $views/sae_tile/sae_tile.v
  read_verilog $views/sae/sae.v
  read_verilog $out/sae_chip.v
  if {[catch {link_design -no_black_boxes sae_chip} message]} {
    refuse "link: $message"
  }
  check_linked
  set tiles [get_cells -quiet -hierarchical -filter "ref_name == sae_tile" *]
  if {[llength $tiles] != 8} {
    refuse "[llength $tiles] tile copies linked, not 8"
  }
  chip_constraints flat

  # Parasitics after the constraints, reduced as in the flat timing check
  proc read_reduced {file {path ""}} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    if {$path eq ""} {
      set read [read_spef -reduce $file]
    } else {
      set read [read_spef -reduce -path $path $file]
    }
    sta::set_path_divider /
    if {!$read} {
      refuse "read_spef $file $path"
    }
  }
  set tile_names [lmap tile $tiles {string range [get_full_name $tile] 6 end}]
  set boundary $out/flat/boundary_$corner.spef
  file mkdir $out/flat
  lassign [join_boundary $top_spef $tile_spef $tile_names $boundary] joined missing tile_clocks
  puts "nets through tile pins joined $joined, tile pins without parasitics $missing"
  if {$joined == 0 || $missing} {
    refuse "$missing tile pins without a net in $tile_spef"
  }

  # Nets through the sae pins, each joined at the pin with the chip register or chip port
  # behind it and written under the chip's net name
  set port_names [name_map $top_spef]
  set port_units [spef_units $top_spef]
  set port_blocks [net_blocks $top_spef [list {\*P *}]]
  set chip_side {}
  foreach entry $data_ports {
    lassign $entry port direction clock register net
    dict set chip_side $port [list $net [expr {$direction eq "input" ? "$register:QN O" : "$register:D I"}]]
  }
  foreach port $clock_ports {
    dict set chip_side $port [list $port "$port I"]
  }
  proc write_ports {file load} {
    set channel [open $file w]
    set header [open $::top_spef]
    while {[gets $header line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
      puts $channel $line
    }
    close $header
    set written 0
    dict for {key sections} $::port_blocks {
      set ports [lmap fields [dict get $sections *CONN] {
        if {[lindex $fields 0] ne "*P"} continue
        lindex $fields 1
      }]
      if {[llength $ports] != 1} {
        refuse "net $key of the top reaches [llength $ports] ports"
      }
      set port [lindex $ports 0]
      if {![dict exists $::chip_side $port]} {
        continue
      }
      lassign [dict get $::chip_side $port] net connection
      set node [lindex $connection 0]
      set joined [dict create conn [list [list *I {*}$connection]] caps {} res {}]
      if {[string match *:* $node] == 0} {
        dict set joined conn [list [list *P {*}$connection]]
      }
      add_half joined $sections [dict create net $net own $key offset 100000 names $::port_names \
        prefix u_sae/ junctions [dict create $port $node] capacitance 1.0 resistance 1.0]
      set extra [expr {[extra_load $port $load] / [dict get $::port_units C]}]
      dict set joined caps $node [expr {$extra + ([dict exists $joined caps $node] ? [dict get $joined caps $node] : 0.0)}]
      set total [tcl::mathop::+ 0.0 {*}[dict values [dict get $joined caps]]]
      puts $channel "*D_NET $net [format %g $total]\n*CONN"
      foreach fields [dict get $joined conn] {
        puts $channel [join $fields]
      }
      puts $channel "*CAP"
      set index 0
      dict for {name value} [dict get $joined caps] {
        puts $channel "[incr index] $name [format %g $value]"
      }
      puts $channel "*RES"
      set index 0
      foreach resistor [dict get $joined res] {
        puts $channel "[incr index] [join $resistor]"
      }
      puts $channel "*END\n"
      incr written
    }
    close $channel
    return $written
  }

  read_reduced $top_spef u_sae
  foreach tile $tiles {
    read_reduced $tile_spef [get_full_name $tile]
  }
  read_reduced $boundary u_sae

  # Each tile's clock net should carry both halves. With reduced parasitics read through the
  # wrapper it reports about twice the joined wire, so the figure is printed for the record
  # and the session goes on.
  foreach {tile clock} $tile_clocks {
    lassign $clock net total
    set net u_sae/[string map {\\ ""} $net]
    if {[get_nets -quiet $net] eq ""} {
      refuse "no clock net $net of $tile"
    }
    report_net -digits 3 $net > $out/flat/${corner}_clock_net.txt
    set channel [open $out/flat/${corner}_clock_net.txt]
    set wire -1
    regexp {Wire capacitance: ([0-9.]+)} [read $channel] -> wire
    close $channel
    puts [format "clock net of %s: %s fF of wire, %.3f fF joined" $tile $wire [expr {1e15 * $total}]]
  }

  set first 1
  foreach load [split [setting LOADS "sdc bare"]] {
    set ports_spef $out/flat/ports_${corner}_$load.spef
    set written [write_ports $ports_spef $load]
    puts "nets through sae pins written $written of [dict size $chip_side] chip connections"
    read_reduced $ports_spef

    # Every driver with a load carries parasitics, apart from the chip's own nets (the D input
    # and the register clocks) and a sae pin that has no net inside
    if {$first} {
      set joined_ports {}
      dict for {key sections} $port_blocks {
        foreach fields [dict get $sections *CONN] {
          if {[lindex $fields 0] eq "*P"} {
            dict set joined_ports [lindex $fields 1] 1
          }
        }
      }
      set chip_only {din}
      foreach port $clock_ports {
        lappend chip_only ${port}_registers
      }
      dict for {port entry} $chip_side {
        if {![dict exists $joined_ports $port]} {
          puts "sae pin $port has no net in $top_spef"
          lappend chip_only [lindex [split [lindex $entry 1 0] :] 0]/QN
        }
      }
      report_parasitic_annotation -report_unannotated > $out/flat/${corner}_annotation.txt
      set unannotated {}
      set floating 0
      set channel [open $out/flat/${corner}_annotation.txt]
      foreach line [split [read $channel] \n] {
        if {![regexp {^ (\S+)$} $line -> name] || $name in $chip_only} {
          continue
        }
        set driver [get_pins -quiet $name]
        set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
        if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
          incr floating
        } else {
          lappend unannotated $name
        }
      }
      close $channel
      puts "drivers without parasitics [llength $unannotated], with no load $floating"
      if {[llength $unannotated]} {
        refuse "[llength $unannotated] drivers without parasitics, first [lrange $unannotated 0 4]"
      }
      set first 0
    }

    # The chip load must be in the reduced model of each output net
    set probe [lindex [lsearch -exact -index 0 -inline $data_ports req0_valid] 4]
    report_net -digits 3 $probe > $out/flat/${corner}_${load}_probe.txt
    set channel [open $out/flat/${corner}_${load}_probe.txt]
    regexp {Wire capacitance: ([-0-9.]+)} [read $channel] -> wire
    close $channel
    puts "net $probe wire capacitance $wire fF with $load load"

    port_slacks $out/flat_${corner}_$load.txt
    port_paths $out/flat/${corner}_${load}_paths.txt
    puts "slacks written to $out/flat_${corner}_$load.txt"
  }
  exit 0
}

# Driver: wrapper, the two sessions of each corner, comparison
file mkdir $out
chip_netlist $out/sae_chip.v
puts "wrapper $out/sae_chip.v: [llength $data_ports] data ports registered, clock ports $clock_ports"
puts "left out: $left_out (held constant by the functional SDC, or no clock)"
set steps [setting STEPS "views flat compare"]
set corners [setting CORNERS "ss ff"]
set loads [setting LOADS "sdc bare"]
set env(OUT) $out
set env(VIEWS) $views
set env(SDC) $sdc_file
set env(LIB_DIR) $lib_dir
set env(FLOW_HOME) $flow_home

proc run_session {name corner} {
  set ::env(SESSION) $name
  set ::env(CORNER) $corner
  set log $::out/${name}_$corner.log
  set start [clock seconds]
  set code [catch {exec /usr/bin/time -v -o $::out/${name}_$corner.time sta -no_init -no_splash -threads $::threads \
    -exit $::script >& $log} message]
  set memory ?
  catch {
    set channel [open $::out/${name}_$corner.time]
    regexp {Maximum resident set size \(kbytes\): (\d+)} [read $channel] -> kilobytes
    close $channel
    set memory [format %.1f [expr {$kilobytes / 1048576.0}]]
  }
  puts "$name $corner: [expr {[clock seconds] - $start}] s, $memory GB"
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(leaf|nets|drivers|net |clock net|slacks|VIEWS CHIP|\S+ \S+ u_sae/)} $line]} {
      puts "  $line"
    }
  }
  close $channel
  if {$code} {
    refuse "$name session at $corner: $message"
  }
}

# Views against flat, one table per corner and load. A view slack more than 1 ps above the
# flat one is optimistic. A check that one side has and the other lacks fails too.
proc read_slacks {file} {
  if {![file exists $file]} {
    refuse "no $file"
  }
  set slacks {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 5} {
      refuse "$file: unreadable line '$line'"
    }
    lassign $line port direction clock check slack
    dict set slacks "$port $check" [list $direction $clock $slack]
  }
  close $channel
  return $slacks
}

set failed 0
proc compare {corner load} {
  set views_slacks [read_slacks $::out/views_${corner}_$load.txt]
  set flat_slacks [read_slacks $::out/flat_${corner}_$load.txt]
  if {[dict size $views_slacks] != [dict size $flat_slacks] || [dict size $views_slacks] == 0} {
    refuse "$corner $load: [dict size $views_slacks] view slacks against [dict size $flat_slacks] flat"
  }
  set table [open $::out/compare_${corner}_$load.txt w]
  puts $table [format "%-18s %-6s %-5s %-5s %10s %10s %9s  %s" port dir clock check views_ps flat_ps diff_ps verdict]
  set compared 0
  set optimistic 0
  set unmatched 0
  set neither {}
  set worst {}
  set by_check {}
  dict for {key entry} $views_slacks {
    lassign $key port check
    lassign $entry direction clock view
    if {![dict exists $flat_slacks $key]} {
      refuse "$corner $load: no flat slack for $key"
    }
    set flat [lindex [dict get $flat_slacks $key] 2]
    if {$view eq "none" && $flat eq "none"} {
      lappend neither $key
      set verdict unconstrained
      set difference ""
    } elseif {$view eq "none" || $flat eq "none"} {
      incr unmatched
      set verdict "one side only"
      set difference ""
    } else {
      incr compared
      set difference [format %.3f [expr {$view - $flat}]]
      set verdict ok
      if {$difference > 1.0} {
        incr optimistic
        set verdict optimistic
        dict incr by_check "$direction $check"
      }
      if {![llength $worst] || $difference > [lindex $worst 0]} {
        set worst [list $difference $port $check $view $flat]
      }
    }
    puts $table [format "%-18s %-6s %-5s %-5s %10s %10s %9s  %s" $port $direction $clock $check $view $flat $difference $verdict]
  }
  close $table
  lassign $worst difference port check view flat
  puts "$corner $load: $compared compared, $optimistic optimistic by more than 1 ps, $unmatched on one side only;\
    worst $port $check views $view ps flat $flat ps ($difference ps)"
  dict for {group count} $by_check {
    puts "$corner $load:   optimistic $group: $count"
  }
  if {[llength $neither]} {
    puts "$corner $load:   unconstrained in both: [join $neither {, }]"
  }
  if {$optimistic || $unmatched} {
    set ::failed 1
  }
}

foreach corner $corners {
  if {"views" in $steps} {
    run_session views $corner
  }
  if {"flat" in $steps} {
    set available [exec awk {$1 == "MemAvailable:" {print $2}} /proc/meminfo]
    if {$available < 15 * 1048576} {
      refuse "[expr {$available / 1048576}] GB available, the flat session at $corner needs 9 GB and 6 GB to spare"
    }
    run_session flat $corner
  }
  if {"compare" in $steps} {
    foreach load $loads {
      compare $corner $load
    }
  }
}
if {"compare" in $steps} {
  puts [expr {$failed ? "VIEWS CHIP FAIL" : "VIEWS CHIP PASS"}]
  exit $failed
}
