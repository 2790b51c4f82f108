# Holds a placed database and the flow settings to the floorplan and scan targets of its level
# Usage: LEVEL=sae_tile ODB=build/flow/sae_tile/place.odb openroad -exit -no_splash flow/checks/floorplan.tcl
set level $::env(LEVEL)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings_$level.tcl"}]

# The top's settings name the tile's build folder
if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) build/flow
}
source $settings
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {name ok detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Targets
switch $level {
  sae_tile {
    set target_utilization 0.58
    set signal_layer M5
    set supply_layers {}
    set chains {clk 2}
  }
  sae {
    set target_utilization 0.53
    set signal_layer M7
    set supply_layers {M8 M9}
    set chains {clk 9 pclk 1}
  }
  default {
    error "unknown level $level"
  }
}

# Utilization
judge utilization/setting [expr {[info exists utilization] && abs($utilization - $target_utilization) < 1e-6}] \
  "settings give [expr {[info exists utilization] ? $utilization : "none"}], target $target_utilization"

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set measured [expr {$cell_area / $core_area}]

# Buffers from repair and the scan swap raise the placed figure a little, so we allow
# ten points above the start. A figure under the target means the core was sized too large.
judge utilization/placed [expr {$measured >= $target_utilization - 0.02 && $measured <= $target_utilization + 0.10}] \
  [format "%.1f%% of a %.0f um2 core, start target %.0f%%" [expr {100 * $measured}] $core_area [expr {100 * $target_utilization}]]

# Pin sides
set die [$block getDieArea]
proc side_of {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best ""
  foreach {side gap} $gaps {
    if {$best eq "" || $gap < $nearest} {
      set best $side
      set nearest $gap
    }
  }
  return $best
}

switch $level {
  sae_tile {
    set sides {
      north {in_keep* in_data* flush in_room req_*}
      east {fill_* mrd_* mwr_* role_*}
    }
  }
  sae {
    set sides {
      west {clk rst_n pclk presetn host_* apb_* scan_*}
      east {req*}
    }
  }
}

set wrong {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && [side_of $bterm] ne $side} {
        lappend wrong "$name ([side_of $bterm], not $side)"
      }
    }
  }
}
judge pins/placed [expr {![llength $unplaced]}] "[llength $unplaced] without a place [lrange $unplaced 0 4]"
judge pins/sides [expr {![llength $wrong]}] "[llength $wrong] on the wrong edge [lrange $wrong 0 4]"

# Request ports leave in subchannel order with port 0 at the north
if {$level eq "sae"} {
  set heights {}
  for {set port 0} {$port < 8} {incr port} {
    set bterm [$block findBTerm "req${port}_valid"]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  judge pins/port_order [expr {$heights eq [lsort -integer -decreasing $heights]}] \
    "req0_valid to req7_valid at y = [lmap height $heights {format %.1f [microns $height]}] um"
}

# Macro orientation and keep-outs
if {$level eq "sae"} {
  # Tile t of a row stands in R0 on the west when t is even and in MY on the east when odd.
  # Its SRAMs face it with their pin edge, so they share its orientation.
  set turned {}
  set tiles {}
  set srams {}
  foreach inst $macros {
    set name [$inst getName]
    if {![regexp {g_sub\\?\[([0-9]+)\\?\]} $name -> tile]} {
      lappend turned "$name (no tile index)"
      continue
    }
    set wanted [expr {$tile % 2 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      lappend turned "$name ([$inst getOrient], not $wanted)"
    }
    if {[[$inst getMaster] getName] eq "sae_tile"} {
      dict set tiles $tile $inst
    } else {
      dict lappend srams $tile $inst
    }
  }
  judge macros/count [expr {[dict size $tiles] == 8 && [llength $macros] == 32}] \
    "[dict size $tiles] tiles and [expr {[llength $macros] - [dict size $tiles]}] SRAMs"
  judge macros/orientation [expr {![llength $turned]}] "[llength $turned] turned the wrong way [lrange $turned 0 3]"

  # Rows run from subchannels 0 and 1 at the north down to 6 and 7, and plain channels
  # between tile rows are at most 12 um.
  if {[dict size $tiles] == 8} {
    set misplaced {}
    set channels {}
    for {set tile 0} {$tile < 8} {incr tile} {
      set box [[dict get $tiles $tile] getBBox]
      if {$tile % 2} {
        set west [[dict get $tiles [expr {$tile - 1}]] getBBox]
        if {[$box xMin] <= [$west xMax] || [$box yMin] != [$west yMin]} {
          lappend misplaced "tile $tile"
        }
      } elseif {$tile > 0} {
        set above [[dict get $tiles [expr {$tile - 2}]] getBBox]
        set gap [microns [expr {[$above yMin] - [$box yMax]}]]
        lappend channels [format %.2f $gap]
        if {$gap < 0 || $gap > 12.0} {
          lappend misplaced "tile $tile (channel $gap um)"
        }
      }
    }
    judge macros/rows [expr {![llength $misplaced]}] "channels $channels um [lrange $misplaced 0 3]"

    # Each SRAM stands on the inner side of its own tile, inside the tile's row
    set astray {}
    dict for {tile group} $srams {
      set box [[dict get $tiles $tile] getBBox]
      foreach inst $group {
        set near [$inst getBBox]
        set inner [expr {$tile % 2 ? [$near xMax] <= [$box xMin] : [$near xMin] >= [$box xMax]}]
        if {!$inner || [$near yMin] < [$box yMin] || [$near yMax] > [$box yMax]} {
          lappend astray [$inst getName]
        }
      }
    }
    judge macros/columns [expr {![llength $astray]}] "[llength $astray] SRAMs outside their tile's row or on its outer side [lrange $astray 0 2]"
  }

  # Keep-outs. The flow cuts the rows around each macro by macro_halo and may also set a
  # halo on the instance, so we look at what placement sees: no row and no cell may come
  # closer to a macro than macro_halo.
  if {![info exists macro_halo]} {
    judge keepouts/setting 0 "the settings give no macro_halo"
  } else {
    set reach [expr {round($macro_halo * $dbu) - 1}]
    set close {}
    set halos {}
    set cells {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        lappend cells $inst
      }
    }
    foreach inst $macros {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend halos [format "%.2f/%.2f/%.2f/%.2f" [microns [$halo xMin]] [microns [$halo yMin]] [microns [$halo xMax]] [microns [$halo yMax]]]
      }
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $reach}]
      set y0 [expr {[$box yMin] - $reach}]
      set x1 [expr {[$box xMax] + $reach}]
      set y1 [expr {[$box yMax] + $reach}]
      foreach row [$block getRows] {
        set near [$row getBBox]
        if {[$near xMin] < $x1 && [$near xMax] > $x0 && [$near yMin] < $y1 && [$near yMax] > $y0} {
          lappend close "row [$row getName] at [$inst getName]"
        }
      }
      foreach cell $cells {
        set near [$cell getBBox]
        if {[$near xMin] < $x1 && [$near xMax] > $x0 && [$near yMin] < $y1 && [$near yMax] > $y0} {
          lappend close "[$cell getName] at [$inst getName]"
        }
      }
    }
    set wanted [format "%.2f/%.2f/%.2f/%.2f" {*}[lrepeat 4 $macro_halo]]
    set kinds [lsort -unique $halos]
    judge keepouts/halo [expr {![llength $kinds] || $kinds eq [list $wanted]}] \
      "instance halos [expr {[llength $kinds] ? $kinds : "none"}], settings $macro_halo um"
    judge keepouts/clear [expr {![llength $close]}] "[llength $close] rows or cells inside $macro_halo um of a macro [lrange $close 0 2]"
  }
} else {
  puts "NOTE no macros at this level, so no orientation or keep-outs to judge"
}

# Routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $signal_layer] getRoutingLevel]
judge layers/setting [expr {[info exists top_layer] && $top_layer eq $signal_layer}] \
  "settings give [expr {[info exists top_layer] ? $top_layer : "none"}], target $signal_layer"

set high {}
foreach bterm [$block getBTerms] {
  set supply_pin [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level && !($supply_pin && [$layer getName] in $supply_layers)} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
judge layers/pins [expr {![llength $high]}] "[llength $high] above $signal_layer [lrange $high 0 3]"

set supply {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set supply [lsort [dict keys $supply]]
set above {}
foreach name $supply {
  set layer_level [[$tech findLayer $name] getRoutingLevel]
  if {$layer_level > $top_level && $name ni $supply_layers} {
    lappend above $name
  }
}
set missing {}
foreach name $supply_layers {
  if {$name ni $supply} {
    lappend missing $name
  }
}
judge layers/supply [expr {[llength $supply] && ![llength $above] && ![llength $missing]}] \
  "grid on $supply, above the signal layers [expr {[llength $supply_layers] ? $supply_layers : "none"}] allowed, missing [expr {[llength $missing] ? $missing : "none"}]"

# Scan
# Drivers are followed back through buffers, inverters and delay cells, which repair
# puts on the scan and clock nets.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port or flop output that a net is fed from, through repeaters
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $driver
    }
    set net [[input_of $inst] getNet]
  }
  return NULL
}

# The clock port behind a clock pin, through repeaters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [input_of $inst]}]
    if {$pin eq "NULL"} {
      return none
    }
    set net [$pin getNet]
  }
  return none
}

set scan_en [$block findBTerm scan_en]
set flops {}
set plain {}
set loose_enable {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
    if {![string match SDF* $name]} {
      lappend plain [$inst getName]
      continue
    }
    lappend flops $inst
  }
  if {[regexp {^(SDF|ICG)} $name]} {
    set origin [source_of [[$inst findITerm SE] getNet]]
    if {$origin ne $scan_en} {
      lappend loose_enable [$inst getName]
    }
  }
}
judge scan/flops [expr {![llength $plain] && [llength $flops]}] "[llength $flops] scan flops, [llength $plain] other sequential cells [lrange $plain 0 3]"
judge scan/enables [expr {![llength $loose_enable]}] "[llength $loose_enable] SE pins not on scan_en [lrange $loose_enable 0 3]"

# A chain runs back from scan_out[c] through flops (SI from the previous QN) and, at the
# top, through tiles (scan_out[k] from scan_in[k]) until it reaches scan_in[c].
set stitched 0
foreach inst $flops {
  set origin [source_of [[$inst findITerm SI] getNet]]
  if {$origin ne "NULL" && ![string match *dbBTerm* $origin] && [string match SDF* [[[$origin getInst] getMaster] getName]]} {
    set stitched 1
    break
  }
}

if {!$stitched} {
  puts "NOTE chains are not stitched yet, so only scan flops and enables were judged"
} else {
  set seen {}
  set index 0
  foreach {port count} $chains {
    for {set chain 0} {$chain < $count} {incr chain} {
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      set origin [source_of [$scan_out getNet]]
      set problem ""
      set length 0
      set tiles 0
      while {$problem eq ""} {
        if {$origin eq "NULL"} {
          set problem "open"
          break
        }
        if {[string match *dbBTerm* $origin]} {
          if {$origin ne $scan_in} {
            set problem "starts at [$origin getName]"
          }
          break
        }
        set inst [$origin getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
          if {[dict exists $seen $inst]} {
            set problem "[$inst getName] is on two chains"
          } elseif {[clock_port [$inst findITerm CLK]] ne $port} {
            set problem "[$inst getName] is not clocked by $port"
          } elseif {$length == 0 && [string match *first_stage* [$inst getName]]} {
            set problem "ends on the synchronizer stage [$inst getName]"
          }
          dict set seen $inst 1
          incr length
          set origin [source_of [[$inst findITerm SI] getNet]]
        } elseif {$master eq "sae_tile" && [regexp {^scan_out\[([0-9]+)\]$} [[$origin getMTerm] getName] -> link]} {
          incr tiles
          set origin [source_of [[$inst findITerm "scan_in\[$link\]"] getNet]]
        } elseif {[regexp {^(DLL|DHL)} $master]} {
          set origin [source_of [[$inst findITerm D] getNet]]
        } else {
          set problem "passes [$inst getName] ($master)"
        }
      }
      judge scan/chain_$index [expr {$problem eq ""}] "$port, $length flops and $tiles tile chains [expr {$problem eq "" ? "" : "($problem)"}]"
      incr index
    }
  }
  set left [expr {[llength $flops] - [dict size $seen]}]
  judge scan/coverage [expr {$left == 0}] "$left scan flops on no chain"
}

puts [expr {$failures ? "FLOORPLAN FAIL $level: $failures targets missed" : "FLOORPLAN PASS $level"}]
if {$failures} {
  exit 1
}
