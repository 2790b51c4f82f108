# Flat insertion delay and skew from clk to every flop and SRAM clock pin of the top and its tiles
# Usage: VIEWS=... LIB_DIR=... FLOW_HOME=... sta -no_init -exit scripts/clock_flat.tcl
set insertion_limit 590.0
set skew_limit 100.0
set views $::env(VIEWS)

foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib] {
  read_liberty $lib
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# The tile netlist is read as a module, so every copy is timed through its own cells
read_verilog $views/sae_tile.v
read_verilog $views/sae.v
link_design sae
read_spef $views/sae.spef
set tiles [get_cells -filter "ref_name == sae_tile" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $views/sae_tile.spef
}
puts "tile copies [llength $tiles]"

# Sinks: flop clock pins, clock gates left out, and the SRAM clock pins
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {
  lappend sinks [get_pins [get_full_name $sram]/clk]
}

# Latest rising arrival of a clock at a pin. An unclocked pin still gets an arrival from
# its port, so the path's tag must name the clock as propagated.
proc arrival_ps {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || ![string match "* $clock ^ (clock prop)*" [$path tag]]} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
report_wns > /dev/null

# Arrival of the rising clk edge at each sink, by level
set figures [dict create tile {} top {}]
set untimed {}
foreach pin $sinks {
  set arrival [arrival_ps $pin clk]
  if {$arrival eq ""} {
    lappend untimed $pin
    continue
  }
  set level [expr {[string match *u_tile/* [get_full_name $pin]] ? "tile" : "top"}]
  dict lappend figures $level [list $arrival [get_full_name $pin]]
}

# Sinks that clk does not reach must be on pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [get_clocks pclk]
report_wns > /dev/null
set pclk_sinks 0
set unclocked {}
foreach pin $untimed {
  if {[arrival_ps $pin pclk] eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    incr pclk_sinks
  }
}

set all {}
puts [format "%-5s %7s %9s %9s  %s" level sinks "min ps" "max ps" "latest sink"]
foreach level {tile top} {
  set sorted [lsort -real -index 0 [dict get $figures $level]]
  set all [concat $all $sorted]
  if {[llength $sorted]} {
    puts [format "%-5s %7d %9.1f %9.1f  %s" $level [llength $sorted] \
      [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted end 1]]
  }
}
puts "sinks on pclk $pclk_sinks, not clocked [llength $unclocked]"
foreach name [lrange $unclocked 0 9] {
  puts "  not clocked: $name"
}

if {[llength $all] == 0} {
  puts "CLOCK FAIL: no sink reached by clk"
  exit 1
}
set all [lsort -real -index 0 $all]
set earliest [lindex $all 0 0]
set latest [lindex $all end 0]
set skew [expr {$latest - $earliest}]
puts [format "insertion %.1f ps at %s, at most %.0f ps" $latest [lindex $all end 1] $insertion_limit]
puts [format "skew %.1f ps (earliest %.1f ps at %s), at most %.0f ps" $skew $earliest [lindex $all 0 1] $skew_limit]

if {$latest > $insertion_limit || $skew > $skew_limit || [llength $unclocked] || [llength $tiles] != 8} {
  puts "CLOCK FAIL"
  exit 1
}
puts "CLOCK PASS"
