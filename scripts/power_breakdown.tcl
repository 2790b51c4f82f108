# Power of each load by unit and by class, from the power check's netlists and activity
# Usage: VIEWS=... TILE_LIB=... FLOW_HOME=... [TOP_SCOPE=sae_tb/dut] [PHASES="full quarter idle"]
#        sta -no_init -exit scripts/power_breakdown.tcl
# VIEWS is the output folder of scripts/power.sh, whose netlists, SAIFs and figures are read.
set views $::env(VIEWS)
set top_scope [expr {[info exists ::env(TOP_SCOPE)] ? $::env(TOP_SCOPE) : "sae_tb/dut"}]
set phases [expr {[info exists ::env(PHASES)] ? $::env(PHASES) : "full quarter idle"}]

# Same corner and libraries as the power check
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $kit/asap7sc7p5t_*_{LVT,SLVT,RVT}_TT_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $kit/fakeram7_64x256.lib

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

# SAIF nets of the top scope and of every tile copy below it
proc read_nets {saif top_scope} {
  set wanted [dict create $top_scope {}]
  set file [open $saif]
  set duration 0
  set depth 0
  set stack {}
  set path ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {\(INSTANCE (\S+)} $line -> name]} {
      lappend stack [list $name $depth]
      set path [join [lmap entry $stack {lindex $entry 0}] /]
      if {[regexp {u_tile$} $name] && [string equal [file dirname $path] $top_scope]} {
        dict set wanted $path {}
      }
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

# Activity on each net's driver, as the power check sets it
proc annotate {nets duration} {
  global drivers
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
    set activity [expr {double($toggles) * 1000.0 / $duration}]
    set duty [expr {double($high) / $duration}]
    lassign $driver kind objects
    if {$kind eq "pins"} {
      set_power_activity -pins $objects -activity $activity -duty $duty -clock clk
    } else {
      set_power_activity -input_ports $objects -activity $activity -duty $duty -clock clk
    }
  }
}

# Unit of a register, cell or net name. Registers that drive a port carry the port's name,
# so those names are mapped to the unit that drives the port in the RTL.
set tile_units {
  {^u_front_end\.(u_intake\.|block_)|^(in_keep|in_data|flush)(\[|$)}
                                                              intake
  {^u_front_end\.(u_block_sorter\.|sorted_)}                  {block sorter}
  {^u_front_end\.(u_segment_adder\.|summed_)}                 {segment adder}
  {^u_front_end\.(u_compactor\.|word_)}                       compactor
  {^u_front_end\.u_fill_writer\.|^(fill_(en|addr|data|closed|words|flush|marker)|front_idle|in_room)(\[|$)}
                                                              {fill writer}
  {^u_front_end\.}                                            {front end, other}
  {^u_merger\.u_read\.|^mrd_(en|addr)(\[|$)}                  {merger read}
  {^u_merger\.u_queue_[ab]\.|^mrd_data\[}                     {merger queues}
  {^u_merger\.u_select\.}                                     {merger select}
  {^u_merger\.u_rank\.}                                       {merger rank}
  {^u_merger\.u_fold\.}                                       {merger fold}
  {^u_merger\.u_pack\.|^(mwr_(en|addr|data)|bf_(valid|keep|end))(\[|$)}
                                                              {merger pack}
  {^u_merger\.u_run_table\.}                                  {merger run table}
  {^u_merger\.|^merge_(swap|done|busy)$}                      {merger, own registers}
  {^u_burst_former\.|^(req_|evt_request|evt_stall|bf_pop|bf_batch_sent|bf_empty)}
                                                              {burst former}
  {^u_batch_control\.|^(merge_start|merge_words|fill_start|role_|flush_done|idle|evt_batch)}
                                                              {batch control}
  {^(tile_rst_n|rst_n)}                                       {tile reset}
  {^scan_}                                                    scan
}
set top_units {
  {^(u_feeder\.beat_|accepted_keep|host_)}                    {feeder west register}
  {^u_feeder\.row_}                                           {feeder row registers}
  {^(u_feeder\.g_tile|tile_keep|tile_data|tile_flush)}        {per-tile registers}
  {^(u_feeder\.|host_ready)}                                  {feeder control}
  {^g_sub\[\d+\]\.u_sram_mux\.}                               {SRAM muxing}
  {^g_sub\[\d+\]\.u_sram_\d\.}                                {SRAM clock gates}
  {^(g_sub\[\d+\]\.u_req_port\.|g_sub\[\d+\]\.req_|req\d_|port_)}
                                                              {request ports}
  {^(u_apb\.|u_apb_regs\.|apb_|access_|select|flush_start|pclk)}
                                                              APB
  {^(tile_rst_n|rst_n|presetn|core_rst_n|apb_rst_n|u_core_reset|u_apb_reset)}
                                                              resets
  {^scan_}                                                    scan
}

# Labels are unit|register, the register being the last part of the name without indices
proc unit_of {name} {
  global units
  set name [string map {\\ {}} $name]
  foreach {pattern unit} $units {
    if {[regexp $pattern $name]} {
      set base [regsub {\$.*} [regsub -all {\[[0-9]+\]} $name ""] ""]
      return "$unit|[lindex [split $base .] end]"
    }
  }
  return ""
}

set root_label {clock tree, root to gates|}

proc most_common {labels} {
  set counts {}
  foreach label $labels {
    if {$label ne ""} {
      dict incr counts $label
    }
  }
  set best ""
  set most 0
  dict for {label count} $counts {
    if {$count > $most} {
      set best $label
      set most $count
    }
  }
  return $best
}

# Netlist graph: output and input nets of each cell, driver and loads of each net
proc build_graph {} {
  global cells object ref fanout fanin driver loads is_clock_out clock_net
  set cells {}
  array unset clock_net
  array unset object
  array unset ref
  array unset fanout
  array unset fanin
  array unset driver
  array unset loads
  array unset is_clock_out
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    lappend cells $name
    set object($name) $inst
    set ref($name) [get_property $inst ref_name]
    set fanout($name) {}
    set fanin($name) {}
    set is_clock_out($name) 0
    foreach pin [get_pins -of_objects $inst] {
      set direction [get_property $pin direction]
      set net [get_nets -quiet -of_objects $pin]
      if {$direction eq "internal" || ![llength $net] || $net eq "NULL"} {
        continue
      }
      set net_name [get_full_name $net]
      if {[get_name $pin] eq "CLK"} {
        set clock_net($name) $net_name
      }
      if {$direction eq "output"} {
        lappend fanout($name) $net_name
        set driver($net_name) $name
        if {[sta::is_clock $pin]} {
          set is_clock_out($name) 1
        }
      } else {
        lappend fanin($name) $net_name
        lappend loads($net_name) $name
      }
    }
  }
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"} {
      set driver([get_full_name $port]) port:[get_full_name $port]
    }
  }
}

# Class of each cell: sram, tile, gate, flop, ungated (flop), above or below (the gates, for
# clock buffers and clock loads) and logic. A clock buffer is below when a gate drives its branch.
proc classify {} {
  global cells ref fanin driver class is_clock_out clock_net gated_memo
  array unset class
  array unset gated_memo
  foreach name $cells {
    set cell $ref($name)
    if {[string match fakeram* $cell]} {
      set class($name) sram
    } elseif {[string match sae_tile* $cell]} {
      set class($name) tile
    } elseif {[string match ICG* $cell]} {
      set class($name) gate
    } elseif {[regexp {^(S?DFF|SDF|DHL|DLL)} $cell]} {
      set class($name) flop
    } elseif {$is_clock_out($name) || [string match clkload* $name]} {
      set class($name) clock
    } else {
      set class($name) logic
    }
  }
  foreach name $cells {
    if {$class($name) eq "clock"} {
      set class($name) [expr {[gated $name] ? "below" : "above"}]
    }
  }

  # A flop is gated when a gate or a gated branch drives its clock pin
  foreach name $cells {
    if {$class($name) eq "flop" && [info exists clock_net($name)] && [info exists driver($clock_net($name))]} {
      set source $driver($clock_net($name))
      if {[string match port:* $source] || $class($source) ni {gate below}} {
        set class($name) ungated
      }
    }
  }
}

proc gated {name} {
  global fanin driver class gated_memo
  if {[info exists gated_memo($name)]} {
    return $gated_memo($name)
  }
  set result 0
  foreach net $fanin($name) {
    if {![info exists driver($net)] || [string match port:* $driver($net)]} {
      continue
    }
    set source $driver($net)
    if {$class($source) eq "gate" || ($class($source) in {clock below above} && [gated $source])} {
      set result 1
    }
  }
  set gated_memo($name) $result
  return $result
}

# Unit of each cell: by its name, then its output net's name, then through buffers from the
# driver, then by the most common unit of its loads, then of its drivers
proc attribute {} {
  global cells ref fanout fanin driver loads class unit root_label
  array unset unit
  foreach name $cells {
    set unit($name) ""
    if {$class($name) eq "above"} {
      set unit($name) $root_label
      continue
    }
    if {$class($name) eq "tile"} {
      continue
    }
    if {$class($name) eq "sram"} {
      set unit($name) {SRAM muxing|SRAM pins}
      continue
    }
    set unit($name) [unit_of $name]
    if {$unit($name) eq "" && $class($name) ni {gate below}} {
      foreach net $fanout($name) {
        set label [unit_of $net]
        if {$label ne ""} {
          set unit($name) $label
          break
        }
      }
    }
  }

  set changed 1
  while {$changed} {
    set changed 0

    # Repeaters follow their driver
    foreach name $cells {
      if {$unit($name) ne "" || $class($name) ne "logic" || ![regexp {^(BUF|HB|INV|CKINV)} $ref($name)]} {
        continue
      }
      set net [lindex $fanin($name) 0]
      if {![info exists driver($net)]} {
        continue
      }
      set source $driver($net)
      set label [expr {[string match port:* $source] ? [unit_of [string range $source 5 end]] : $unit($source)}]
      if {$label ne "" && $label ne $root_label} {
        set unit($name) $label
        set changed 1
      }
    }

    # Logic, gates and gated branches follow their loads
    foreach name $cells {
      if {$unit($name) ne "" || $class($name) in {tile above}} {
        continue
      }
      set labels {}
      foreach net $fanout($name) {
        if {[info exists loads($net)]} {
          foreach load $loads($net) {
            if {$class($load) ne "tile"} {
              lappend labels $unit($load)
            }
          }
        } else {
          lappend labels [unit_of $net]
        }
      }
      set label [most_common $labels]
      if {$label ne "" && $label ne $root_label} {
        set unit($name) $label
        set changed 1
      }
    }
  }

  # What is left takes the unit of its drivers
  set changed 1
  while {$changed} {
    set changed 0
    foreach name $cells {
      if {$unit($name) ne "" || $class($name) in {tile above}} {
        continue
      }
      set labels {}
      foreach net $fanin($name) {
        if {[info exists driver($net)]} {
          set source $driver($net)
          lappend labels [expr {[string match port:* $source] ? [unit_of [string range $source 5 end]] : $unit($source)}]
        }
      }
      set label [most_common $labels]
      if {$label ne "" && $label ne $root_label} {
        set unit($name) $label
        set changed 1
      }
    }
  }

  foreach name $cells {
    if {$unit($name) eq "" && $class($name) ne "tile"} {
      set unit($name) unattributed|
    }
  }
}

# Power of every cell in mW, added to the tables of a phase. A gate's internal power counts as
# the gate's and its switching power, which is its output net, as the gated branch's.
proc add_power {phase level} {
  global cells object class unit by_unit by_class by_register
  set scene [sta::cmd_scene]
  set cells_total 0.0
  set groups {clock 0.0 flop 0.0 logic 0.0}
  foreach name $cells {
    if {$class($name) eq "tile"} {
      continue
    }
    lassign [sta::instance_power $object($name) $scene] internal switching leakage total
    set internal [expr {1e3 * $internal}]
    set switching [expr {1e3 * $switching}]
    set leakage [expr {1e3 * $leakage}]
    set total [expr {1e3 * $total}]
    if {$class($name) eq "sram"} {
      dict set by_class $phase $level sram [expr {[dict_get $by_class $phase $level sram] + $total}]
      continue
    }
    set cells_total [expr {$cells_total + $total}]
    switch $class($name) {
      above {
        set rows [list above [expr {$internal + $switching}]]
      }
      gate {
        set rows [list gates $internal below $switching]
      }
      below {
        set rows [list below [expr {$internal + $switching}]]
      }
      flop {
        set rows [list flops $internal flop_outputs $switching]
      }
      ungated {
        set rows [list ungated_flops $internal flop_outputs $switching]
      }
      default {
        set rows [list logic [expr {$internal + $switching}]]
      }
    }
    lappend rows leakage $leakage
    foreach {row value} $rows {
      dict set by_class $phase $level $row [expr {[dict_get $by_class $phase $level $row] + $value}]
    }
    set group [expr {$class($name) in {above gate below} ? "clock" : ($class($name) in {flop ungated} ? "flop" : "logic")}]
    dict set groups $group [expr {[dict get $groups $group] + $total}]
    set coarse [lindex [split $unit($name) |] 0]
    dict set by_unit $phase $level $coarse [expr {[dict_get $by_unit $phase $level $coarse] + $total}]
    dict set by_register $phase $level $unit($name) [expr {[dict_get $by_register $phase $level $unit($name)] + $total}]
  }
  return [list $cells_total {*}[dict values $groups]]
}

proc dict_get {dictionary args} {
  if {[dict exists $dictionary {*}$args]} {
    return [dict get $dictionary {*}$args]
  }
  return 0.0
}

# OpenSTA's totals: cells less macros and pads, as the check takes it, then its clock,
# sequential and combinational groups. Each cell's figure is added here in double precision
# and in OpenSTA in single, so the sums agree to about 1e-5.
proc design_figures {} {
  set figures [sta::design_power [sta::cmd_scene]]
  return [list [expr {1e3 * ([lindex $figures 3] - [lindex $figures 19] - [lindex $figures 23])}] \
               [expr {1e3 * [lindex $figures 15]}] [expr {1e3 * [lindex $figures 7]}] [expr {1e3 * [lindex $figures 11]}]]
}

# The power check's figure of one scope, from its report
proc check_figure {phase scope} {
  global views
  set file [open $views/power_$phase.txt]
  set value ""
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq $phase && [lindex $line 1] eq $scope} {
      set value [lindex $line 2]
    }
  }
  close $file
  return $value
}

set failures 0
set log [open $views/breakdown_cells.txt w]

proc compare {phase scope mine} {
  global failures log
  lassign $mine cells_total clock flop logic
  lassign [design_figures] design_total design_clock design_flop design_logic
  set check [check_figure $phase $scope]
  set line [format "%-8s %-32s %10.6f mW, check %s mW; OpenSTA %10.6f mW, clock %+.6f, sequential %+.6f, combinational %+.6f mW apart" \
                $phase $scope $cells_total $check $design_total [expr {$clock - $design_clock}] \
                [expr {$flop - $design_flop}] [expr {$logic - $design_logic}]]
  puts $log $line
  puts $line
  set groups [expr {$design_clock + $design_flop + $design_logic}]
  if {$check eq "" || abs($check - $cells_total) > 0.0015 || abs($groups - $cells_total) > 1e-4 * abs($groups) + 1e-6} {
    puts "BREAKDOWN FAIL: $phase $scope does not add up to the check's figure"
    incr failures
  }
}

set by_unit {}
set by_class {}
set by_register {}

# Tile copies, each with its own activity
load_design $views/sae_tile.v sae_tile $views/sae_tile.spef
set units $tile_units
build_graph
classify
attribute
set drivers {}
# Each SAIF is read once. Only the top's nets are kept for later, to hold memory near 2 GB.
foreach phase $phases {
  lassign [read_nets $views/$phase.saif $top_scope] duration nets
  set durations($phase) $duration
  set top_nets($phase) [dict get $nets $top_scope]
  set scopes [lsort -dictionary [lsearch -all -inline -regexp [dict keys $nets] {u_tile$}]]
  if {[llength $scopes] != 8} {
    puts "BREAKDOWN FAIL: $phase has [llength $scopes] tile scopes in its SAIF"
    incr failures
  }
  foreach scope $scopes {
    annotate [dict get $nets $scope] $duration
    compare $phase $scope [add_power $phase tile]
  }
  unset nets
}

# Cell counts by class and unit
foreach name $cells {
  dict incr cell_counts "tile $class($name) [lindex [split $unit($name) |] 0]"
}

# The top's own cells, with the tile as a leaf cell left out
read_liberty $::env(TILE_LIB)
load_design $views/sae.v sae $views/sae.spef
set units $top_units
build_graph
classify
attribute
set drivers {}
foreach phase $phases {
  annotate $top_nets($phase) $durations($phase)
  compare $phase $top_scope [add_power $phase top]
}
foreach name $cells {
  dict incr cell_counts "top $class($name) [lindex [split $unit($name) |] 0]"
  if {[string match unattributed* $unit($name)]} {
    puts $log "unattributed top cell $name $ref($name)"
  }
}

dict for {key count} $cell_counts {
  puts $log "cells $count $key"
}
close $log

# Tables: each phase in mW and as a share of its standard-cell total
proc table {file title rows values} {
  global phases
  puts $file "\n$title"
  set header [format "%-44s" ""]
  foreach phase $phases {
    append header [format " %9s %6s" $phase %]
  }
  puts $file $header
  foreach {label key} $rows {
    set line [format "%-44s" $label]
    foreach phase $phases {
      set value [dict_get $values $phase {*}$key]
      set total [dict get $values $phase total]
      append line [format " %9.3f %6.1f" $value [expr {100.0 * $value / $total}]]
    }
    puts $file $line
  }
}

set raw [open $views/breakdown_raw.tcl w]
puts $raw [list set by_unit $by_unit]
puts $raw [list set by_class $by_class]
puts $raw [list set by_register $by_register]
close $raw

set report [open $views/breakdown.txt w]
foreach phase $phases {
  set total 0.0
  foreach level {tile top} {
    dict for {label value} [dict get $by_unit $phase $level] {
      set total [expr {$total + $value}]
    }
  }
  dict set by_unit $phase total $total
  dict set by_class $phase total $total
  dict set by_register $phase total $total
  foreach level {tile top} {
    foreach row {above gates below flops ungated_flops flop_outputs logic leakage} {
      set value [dict_get $by_class $phase $level $row]
      dict set by_class $phase all $row [expr {[dict_get $by_class $phase all $row] + $value}]
    }
  }
  dict set by_class $phase all sram [dict_get $by_class $phase top sram]
}

set rows {}
foreach label [lsort -unique [concat {*}[lmap phase $phases {dict keys [dict get $by_unit $phase top]}]]] {
  lappend rows "top: $label" [list top $label]
}
foreach label [lsort -unique [concat {*}[lmap phase $phases {dict keys [dict get $by_unit $phase tile]}]]] {
  lappend rows "tiles: $label" [list tile $label]
}
lappend rows {standard cells} total
table $report "By unit, mW and % of the phase's standard-cell power (eight tiles summed)" $rows $by_unit

set class_rows {
  {clock tree above the gates} above {clock gate cells} gates {gated branches} below
  {gated flops, internal} flops {ungated flops, internal} ungated_flops {flop outputs} flop_outputs
  {combinational logic} logic leakage leakage
}
set rows {}
foreach level {top tile} {
  foreach {label row} $class_rows {
    lappend rows "$level: $label" [list $level $row]
  }
}
foreach {label row} $class_rows {
  lappend rows "both: $label" [list all $row]
}
lappend rows {standard cells} total {SRAMs (24, apart)} {all sram}
table $report "By class, mW and % of the phase's standard-cell power" $rows $by_class

# Registers with the logic and clock branches that feed them, largest at the middle phase first
set middle [lindex $phases [expr {[llength $phases] / 2}]]
set ranked {}
foreach level {top tile} {
  dict for {label value} [dict get $by_register $middle $level] {
    lappend ranked [list $level $label $value]
  }
}
set rows {}
foreach entry [lrange [lsort -real -decreasing -index 2 $ranked] 0 39] {
  lassign $entry level label
  lassign [split $label |] unit_name register_name
  set text [expr {$register_name eq "" ? "$level: $unit_name" : "$level: $unit_name, $register_name"}]
  lappend rows [string range $text 0 43] [list $level $label]
}
table $report "Largest registers at $middle load, with the logic they load from and their clock branches" $rows $by_register
close $report

if {$failures} {
  puts "BREAKDOWN FAIL: $failures figures disagree or are missing"
  exit 1
}
puts "BREAKDOWN PASS: every scope adds up to the power check's figure"
