# Flat port timing of one level at one corner, in the terms of its Liberty view
# Usage: VIEWS=... FIGURES=... CORNER=ss|ff LEVEL=sae|sae_tile SDC=... LIB_DIR=... FLOW_HOME=...
#        [CLOCK_SLEWS=FILE | CLOCK_DRIVER=0] [DERATE=0] sta -no_init -exit scripts/views_flat.tcl
set corner $::env(CORNER)
set level $::env(LEVEL)
set views $::env(VIEWS)

proc refuse {reason} {
  puts "VIEWS FLAT FAIL: $reason"
  exit 1
}

source [file join [file dirname [file dirname [info script]]] flow boundary_spef.tcl]

# Libraries of the corner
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

# Netlists
set levels [expr {$level eq "sae" ? {sae_tile sae} : {sae_tile}}]
foreach name $levels {
  foreach file [list $views/$name.v $views/${name}_$corner.spef] {
    if {![file exists $file]} {
      refuse "no $file"
    }
  }
  read_verilog $views/$name.v
}
if {[catch {link_design -no_black_boxes $level} message]} {
  refuse "link: $message"
}
set tiles {}
if {$level eq "sae"} {
  set tiles [get_cells -quiet -filter "ref_name == sae_tile" *]
  if {[llength $tiles] != 8} {
    refuse "[llength $tiles] tile copies linked, not 8"
  }
}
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

# Constraints: the functional SDC with scan_en free, as the views are written, so that the
# paths of both modes are timed. The clocks are still ideal while the SDC is read, so every
# port budget counts from the clock edge and no input delay has a reference pin. The clock
# ports keep their driving cell, which the views session leaves out. CLOCK_DRIVER=0 leaves
# it out here too. CLOCK_SLEWS leaves it out and gives the clock ports its slews instead
# (port, edge, side, ps), as the views session measured them: the chip's clock buffer adds
# its own delay at the pin, and the driver's delay lies on the port's wire in OpenSTA.
if {[info exists ::env(CLOCK_DRIVER)] && $::env(CLOCK_DRIVER) eq "0"} {
  set ::sae_views 1
}
if {[info exists ::env(CLOCK_SLEWS)]} {
  set ::sae_views 1
}
if {![file exists $::env(SDC)]} {
  refuse "no $::env(SDC)"
}
if {[catch {source $::env(SDC)} message]} {
  refuse "$::env(SDC): $message"
}
set clock_ports {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
    foreach pin [$clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
}
if {[info exists ::env(CLOCK_SLEWS)]} {
  if {[catch {open $::env(CLOCK_SLEWS)} channel]} {
    refuse "no clock slews: $channel"
  }
  set slews {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4 || [lindex $line 0] ni $clock_ports || [lindex $line 1] ni {rise fall}
        || [lindex $line 2] ni {min max} || ![string is double -strict [lindex $line 3]]} {
      refuse "$::env(CLOCK_SLEWS): not read: $line"
    }
    lassign $line port edge side slew
    set_input_transition -$edge -$side $slew [get_ports $port]
    dict set slews $port,$edge,$side $slew
  }
  close $channel
  if {[dict size $slews] != 4 * [llength $clock_ports]} {
    refuse "$::env(CLOCK_SLEWS) gives [dict size $slews] slews for [llength $clock_ports] clock ports"
  }
  puts "clock ports driven by their slews alone: [join [lmap {key value} $slews {format %s=%.1f $key $value}]]"
}
sta::set_analysis_type_cmd on_chip_variation
# DERATE=0 times without the SDC's derates, which write_timing_model leaves out of the views
if {[info exists ::env(DERATE)] && $::env(DERATE) eq "0"} {
  unset_timing_derate
  puts "derates removed"
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Parasitics after the SDC, so that its port loads are in the reduced models. Each net is
# reduced to the pi and Elmore models that the delay calculator makes of it anyway, which
# takes the top at one corner from about 12 GB to 8.3 GB.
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
if {$level eq "sae"} {
  set boundary $views/boundary_$corner.spef
  lassign [join_boundary $views/sae_$corner.spef $views/sae_tile_$corner.spef \
    [lmap tile $tiles {get_full_name $tile}] $boundary] joined missing clocks
  puts "nets through tile pins joined $joined, tile pins without parasitics $missing"
  if {$joined == 0 || $missing} {
    refuse "$missing tile pins without a net in $views/sae_tile_$corner.spef"
  }
  read_reduced $views/sae_$corner.spef
  foreach tile $tiles {
    read_reduced $views/sae_tile_$corner.spef [get_full_name $tile]
  }
  read_reduced $boundary
} else {
  read_reduced $views/sae_tile_$corner.spef
}

# A driver without a load has nothing to annotate
report_parasitic_annotation -report_unannotated > $views/${corner}_annotation.txt
set unannotated {}
set floating 0
foreach line [split [read [set channel [open $views/${corner}_annotation.txt]]] \n] {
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
close $channel
puts "drivers without parasitics [llength $unannotated], with no load $floating"
if {[llength $unannotated]} {
  refuse "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]"
}

# Every data input starts at 0 from the edge of every clock. Only paths that the same clock
# launches and captures are used, so the exceptions between clocks stay out, as they do for
# the unclocked start that write_timing_model gives each input.
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $inputs
}
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay $inputs
}

set figures [open $::env(FIGURES) w]
proc figure {args} {
  puts $::figures [join $args " "]
}
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}
foreach port [get_ports *] {
  figure port [get_full_name $port] [get_property $port direction]
}

# The clock ports' own arrival, which every figure below counts from
sta::worst_slack_cmd max
foreach name $clock_ports {
  set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
  foreach rf {rise fall} {
    foreach side {min max} {
      set times [dict values [::clock_arrival::edges $vertex $rf $side]]
      if {[llength $times] != 1} {
        refuse "$name: [llength $times] $side $rf arrivals at the port"
      }
      set port_arrival($name,$rf,$side) [lindex $times 0]
      figure port_arrival $name $rf $side [ps [lindex $times 0]]
    }
  }
}
proc clock_port {clock} {
  set sources [[sta::find_clock $clock] sources]
  if {[llength $sources] != 1} {
    refuse "clock $clock has [llength $sources] sources"
  }
  return [get_full_name [lindex $sources 0]]
}

# Setup and hold of each input against each capturing clock, by the data's edge at the port:
# setup is the data delay less the capture clock's delay plus the check, hold the capture
# clock's delay less the data delay plus the check, the worst over every endpoint. Within a
# path group the slack orders endpoints the same way, so the worst few of each group suffice.
# One search per port covers both edges and both checks, because a search per edge and check
# takes four times as long on the top. A search frees the path ends of the one before, so
# each is read at once.
proc worst_from_port {port rf side worstVar reachedVar {to ""}} {
  upvar $worstVar worst $reachedVar reached
  set name [get_full_name $port]
  set options [list -${rf}from $port -path_delay $side -group_path_count 20 -endpoint_path_count 16 -sort_by_slack]
  if {$to ne ""} {
    lappend options -to [get_clocks $to]
  }
  foreach end [find_timing_paths {*}$options] {
    if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
      continue
    }
    set clock [get_name [$end target_clk]]
    dict set reached $clock 1
    set start_tag [[[$end path] start_path] tag]
    if {![regexp {^\S+ \S+ ([v^])\S* (\S+) } $start_tag -> mark launch]} {
      refuse "$name: no edge in the start tag $start_tag"
    }
    if {$launch ne $clock} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set end_side [$end min_max]
    if {$end_side ni {min max}} {
      refuse "$name: path end of side '$end_side'"
    }
    set data [$end data_arrival_time]
    set latency [$end target_clk_delay]
    set margin [$end margin]
    set from_port [clock_port $clock]
    if {$end_side eq "max"} {
      set check setup
      set value [expr {$data - $latency + $margin + $::port_arrival($from_port,rise,min)}]
    } else {
      set check hold
      set value [expr {$latency - $data + $margin - $::port_arrival($from_port,rise,max)}]
    }
    set key $check,$clock,$edge
    if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $value [get_full_name [$end pin]] [ps $data] [ps $latency] [ps $margin]]
    }
  }
}

set start [clock seconds]
set retried 0
foreach port $inputs {
  set name [get_full_name $port]
  set worst {}
  set reached {}
  worst_from_port $port "" min_max worst reached

  # A clock, edge and check that the shared search filled its groups without is searched
  # alone. Paths that the other clock launches can take every place in a group.
  foreach clock [dict keys $reached] {
    foreach {check side} {setup max hold min} {
      foreach rf {rise fall} {
        if {![dict exists $worst $check,$clock,$rf]} {
          worst_from_port $port ${rf}_ $side worst reached $clock
          incr retried
        }
      }
    }
  }
  if {![dict size $worst]} {
    figure unreached $name
  }
  dict for {key entry} $worst {
    lassign [split $key ,] check clock rf
    figure $check $name $clock $rf [ps [lindex $entry 0]] {*}[lrange $entry 1 end]
  }
}
puts "inputs [llength $inputs], [expr {[clock seconds] - $start}] s, $retried searches by edge"

# Clock to output of each output at its SDC load, latest and earliest by the launching clock.
# The inputs launch nothing here. A path from an input port to an output would need an arc
# between the two ports, which the views never have.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $inputs
}
set input_names [lmap port $inputs {get_full_name $port}]
set start [clock seconds]
foreach port $outputs {
  set name [get_full_name $port]
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_full_name $pin] in $input_names} {
      figure through [get_full_name $pin] $name
    }
  }
  set vertex [lindex [[sta::get_port_pin $port] vertices] end]
  set load [expr {1e15 * [sta::port_ext_pin_cap $port max]}]
  set found {}
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark] || [sta::find_clock $clock] eq "NULL"} {
          continue
        }
        if {$mark ne "^"} {
          refuse "$name is launched by a falling edge of $clock"
        }
        set time [expr {[$path arrival] - $port_arrival([clock_port $clock],rise,$side)}]
        set key $clock,$rf,$side
        if {![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] != [dict get $found $key]} {
          dict set found $key $time
        }
      }
      $paths finish
    }
  }
  if {![dict size $found]} {
    figure unreached $name
  }
  dict for {key time} $found {
    lassign [split $key ,] clock rf side
    figure output_$side $name $clock $rf [ps $time] [format %.3f $load]
  }
  foreach side {min max} {
    foreach rf {rise fall} {
      figure slew_$side $name $rf [format %.3f [get_property $port slew_${side}_$rf]]
    }
  }
}
puts "outputs [llength $outputs], [expr {[clock seconds] - $start}] s"

# Insertion delay from each clock port to its registers, the earliest and latest of each edge.
# Clock gates are no sinks, as in the port budgets.
set start [clock seconds]
set sinks 0
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[::clock_arrival::active_edge $vertex] eq ""} {
    continue
  }
  incr sinks
  foreach side {min max} {
    foreach pin_rf {rise fall} {
      dict for {key time} [::clock_arrival::edges $vertex $pin_rf $side] {
        lassign $key clock scene source_rf
        set port [clock_port $clock]
        set time [expr {$time - $port_arrival($port,$source_rf,$side)}]
        set key $clock,$source_rf,$side
        if {![info exists insertion($key)] || [tcl::mathfunc::$side $time [lindex $insertion($key) 0]] != [lindex $insertion($key) 0]} {
          set insertion($key) [list $time [get_full_name $pin]]
        }
      }
    }
  }
}
foreach key [lsort [array names insertion]] {
  lassign [split $key ,] clock rf side
  figure latency_$side [clock_port $clock] $clock $rf [ps [lindex $insertion($key) 0]] [lindex $insertion($key) 1]
}
puts "clock sinks $sinks, [expr {[clock seconds] - $start}] s"
close $figures
puts "figures written to $::env(FIGURES)"
