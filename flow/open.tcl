# Session setup shared by every OpenROAD stage
source $::env(SETTINGS)

set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Liberty by corner
suppress_message STA 1212
suppress_message STA 1140
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {ss SS ff FF tt TT} $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
  # A block has slow and fast views only, so its slow view stands in for the typical one,
  # as in sign-off
  foreach lib $macro_libs {
    set file [string map [list %c $corner] $lib]
    if {$corner eq "tt" && ![file exists $file]} {
      set file [string map {%c ss} $lib]
    }
    read_liberty -corner $corner $file
  }
}

# Design
if {$::env(IN) eq "netlist"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_verilog $out/synth.v
  link_design $level
} else {
  read_db $::env(IN)
}

# The views of a block leave out the clock port's driving cell, which the timing
# model would otherwise add to every arc
if {[info exists ::env(VIEWS)]} {
  set ::sae_views 1
}
read_sdc $::env(SDC)

# Fanout limit for repair, where the settings give one. Neither the Liberty nor the
# sign-off SDC limits fanout, but a long net with many loads, sized from estimated
# wires, can break the slew limit once routed.
if {[info exists max_fanout]} {
  set_max_fanout $max_fanout [current_design]
}

# Parasitics
source $platform/setRC.tcl
# The kit's estimates stop at M7. M8 and M9 take the resistance of the extraction rules
# and the capacitance of M7, for the top's signal wires on M8 and its straps.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
set_wire_rc -clock -layer M5

# The layer RC above, with every layer's capacitance scaled; a scale of 1 restores it
proc scale_layer_capacitance {scale} {
  global platform
  set file [open $platform/setRC.tcl]
  set text [read $file]
  close $file
  set layers 0
  foreach line [split $text \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
      incr layers
    }
  }
  if {$layers != 7} {
    error "setRC.tcl gave $layers metal layers with resistance and capacitance, not 7 (M1 to M7)"
  }
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance [expr {1.47030E-01 * $scale}]
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance [expr {1.47030E-01 * $scale}]
}

set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*]

# Traces a clock pin's net back through gates and buffers to its port.
# Returns the port name and whether a clock gate lies on the way.
proc clock_origin {net} {
  set gated 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        break
      }
      set net [$input getNet]
    }
  }
  return [list "" $gated]
}

# Cell census for the stage reports
proc report_cells {file} {
  set counts [dict create total 0 buffers 0 ties 0 taps 0 flops 0 gates 0 slvt 0 macros 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    dict incr counts total
    switch -glob $name {
      BUF* { dict incr counts buffers }
      TIE* { dict incr counts ties }
      TAPCELL* { dict incr counts taps }
      SDFH* - DFF* { dict incr counts flops }
      ICG* { dict incr counts gates }
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
  set total [dict get $counts total]
  set logic [expr {$total - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts taps]}]
  set report [open $file a]
  puts $report "cells             $total"
  puts $report "without buffers, ties and taps $logic"
  puts $report "flops             [dict get $counts flops]"
  puts $report "clock gates       [dict get $counts gates]"
  puts $report "buffers           [dict get $counts buffers]"
  puts $report "macros            [dict get $counts macros]"
  puts $report [format "SLVT share        %.1f%%" [expr {$total ? 100.0 * [dict get $counts slvt] / $total : 0}]]
  close $report
}

# Port names in bus order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend bits [list $index $name]
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Spreads pins evenly from low to high along one edge, alternating over the
# given layers and snapped to each layer's tracks
proc place_edge {names layers edge low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set tracks {M4 {0.048 0.012} M5 {0.048 0.012} M6 {0.064 0.016} M7 {0.064 0.016}}
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] pitch offset
    set along [expr {$low + ($index + 0.5) * $step}]
    set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
    switch $edge {
      north { set location [list $along $height] }
      south { set location [list $along 0] }
      east  { set location [list $width $along] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    incr index
  }
}

# Ports that no rule placed
proc unplaced_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Setup and hold by corner, in ps
proc corner_slacks {} {
  set slacks {}
  foreach name $::corners {
    set corner [sta::find_scene $name]
    dict set slacks $name [list \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
  return $slacks
}

proc report_slacks {file title} {
  set report [open $file a]
  puts $report "\n$title"
  dict for {name values} [corner_slacks] {
    puts $report [format "  %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" $name {*}$values]
  }
  close $report
}
