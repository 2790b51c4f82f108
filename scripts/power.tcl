# Standard-cell power of one load phase from the testbench's SAIF, summed over the tile copies and the top
# Usage: PHASE=... SAIF=... VIEWS=... TILE_SCOPES=... [TOP_SCOPE=... TILE_LIB=...] FLOW_HOME=...
#        sta -no_init -exit scripts/power.tcl
set phase $::env(PHASE)
set saif $::env(SAIF)
set views $::env(VIEWS)

# Typical corner, as the sign-off power check uses
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $kit/asap7sc7p5t_*_{LVT,SLVT,RVT}_TT_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $kit/fakeram7_64x256.lib

# Total less macros and pads, in mW
proc cell_power {} {
  set figures [sta::design_power [sta::cmd_scene]]
  return [expr {1e3 * ([lindex $figures 3] - [lindex $figures 19] - [lindex $figures 23])}]
}

proc load_design {netlist top spef} {
  read_verilog $netlist
  link_design $top
  if {[file exists $spef]} {
    read_spef $spef
  }
  create_clock -name clk -period 1000 [get_ports clk]
  if {[llength [get_ports -quiet pclk]]} {
    create_clock -name pclk -period 10000 [get_ports pclk]
  }
  set_propagated_clock [all_clocks]
}

# Toggle count and high time of every net that the SAIF lists directly under a scope
proc read_nets {saif scopes} {
  set wanted {}
  foreach scope $scopes {
    dict set wanted $scope {}
  }
  set file [open $saif]
  set duration 0
  set depth 0
  set stack {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {\(INSTANCE (\S+)} $line -> name]} {
      lappend stack [list $name $depth]
      set path [join [lmap entry $stack {lindex $entry 0}] /]
    } elseif {[llength $stack] && [dict exists $wanted $path]
              && [regexp {^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$} $line -> net high toggles]} {
      dict lappend wanted $path [list [string map {\\ {}} $net] $high $toggles]
    }
    incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
    while {[llength $stack] && $depth <= [lindex $stack end 1]} {
      set stack [lrange $stack 0 end-1]
      set path [join [lmap entry $stack {lindex $entry 0}] /]
    }
  }
  close $file
  return [list $duration $wanted]
}

# The driver of each net takes the net's activity, and OpenSTA carries it to the loads.
# Returns the share of the netlist's nets that got an activity.
proc annotate {nets duration} {
  global drivers
  set found 0
  foreach entry $nets {
    lassign $entry name high toggles
    if {![dict exists $drivers $name]} {
      set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
      set driver {}
      if {[llength $net]} {
        set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $pins]} {
          set driver [list pins $pins]
        } elseif {[llength $ports]} {
          set driver [list ports $ports]
        }
      }
      dict set drivers $name $driver
    }
    set driver [dict get $drivers $name]
    if {![llength $driver]} {
      continue
    }
    incr found
    set activity [expr {double($toggles) * 1000.0 / $duration}]
    set duty [expr {double($high) / $duration}]
    lassign $driver kind objects
    if {$kind eq "pins"} {
      set_power_activity -pins $objects -activity $activity -duty $duty -clock clk
    } else {
      set_power_activity -input_ports $objects -activity $activity -duty $duty -clock clk
    }
  }
  return [expr {double($found) / [llength [get_nets *]]}]
}

set report [open $views/power_$phase.txt w]

# Each tile copy with its own activity
lassign [read_nets $saif [concat $::env(TILE_SCOPES) [expr {[info exists ::env(TOP_SCOPE)] ? $::env(TOP_SCOPE) : ""}]]] duration nets
load_design $views/sae_tile.v sae_tile $views/sae_tile.spef
set drivers {}
set tiles 0.0
foreach scope $::env(TILE_SCOPES) {
  set share [annotate [dict get $nets $scope] $duration]
  set power [cell_power]
  set tiles [expr {$tiles + $power}]
  puts $report [format "%-8s %-40s %9.3f mW  %5.1f%% of its nets annotated" $phase $scope $power [expr {100 * $share}]]
}

# The top's own cells, with the tile as a leaf cell whose power is left out with the macros
set top ""
if {[info exists ::env(TOP_SCOPE)]} {
  read_liberty $::env(TILE_LIB)
  load_design $views/sae.v sae $views/sae.spef
  set drivers {}
  set share [annotate [dict get $nets $::env(TOP_SCOPE)] $duration]
  set top [cell_power]
  puts $report [format "%-8s %-40s %9.3f mW  %5.1f%% of its nets annotated" $phase $::env(TOP_SCOPE) $top [expr {100 * $share}]]
}

puts $report [format "%-8s %-40s %9.3f mW" $phase tiles $tiles]
if {$top ne ""} {
  puts $report [format "%-8s %-40s %9.3f mW" $phase total [expr {$tiles + $top}]]
}
close $report
