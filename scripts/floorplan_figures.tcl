# Utilization of both levels at the floorplan, and the plain channels between the top's tiles
# Usage: TILE_DB=... TOP_DB=... openroad -no_init -exit scripts/floorplan_figures.tcl

set channel_limit 12.0
set targets {sae_tile 0.58 sae 0.53}
set tolerance 0.01

foreach variable {TILE_DB TOP_DB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FLOORPLAN FAIL: no database in $variable"
    exit 1
  }
}

proc box_area {box dbu} {
  return [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

set failures 0
set tile_boxes {}
set sram_boxes {}

# Cell area over core area, scan flops in, and tiles and SRAMs at their full area.
# Taps and fillers are not cells of the design.
foreach variable {TILE_DB TOP_DB} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  set block [[$db getChip] getBlock]
  set level [$block getName]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {$level eq "sae"} {
      set box [$inst getBBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$master getName] eq "sae_tile"} {
        dict set tile_boxes [$inst getName] $corners
      } elseif {[$master isBlock]} {
        dict set sram_boxes [$inst getName] $corners
      }
    }
  }
  set core_area [box_area [$block getCoreArea] $dbu]
  set utilization [expr {$cell_area / $core_area}]
  set target [dict get $targets $level]
  puts [format "%-9s %-44s cell area %9.1f um2, core %9.1f um2, utilization %.1f%% (start target %.0f%%)" \
    $level $::env($variable) $cell_area $core_area [expr {100 * $utilization}] [expr {100 * $target}]]
  if {abs($utilization - $target) > $tolerance} {
    puts "FLOORPLAN FAIL: $level utilization is more than [expr {100 * $tolerance}] points off its target"
    incr failures
  }
  if {$level eq "sae"} {
    set top_dbu $dbu
  }
  odb::dbDatabase_destroy $db
}

if {[dict size $tile_boxes] != 8} {
  puts "FLOORPLAN FAIL: the top database places [dict size $tile_boxes] tiles, expected 8"
  exit 1
}

# Plain channels: the gap between two tiles that face each other with no macro in between
proc overlap {low1 high1 low2 high2} {
  return [expr {min($high1, $high2) - max($low1, $low2)}]
}

set widest 0.0
set widest_pair ""
set names [lsort [dict keys $tile_boxes]]
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} {
      continue
    }
    lassign [dict get $tile_boxes $first] ax0 ay0 ax1 ay1
    lassign [dict get $tile_boxes $second] bx0 by0 bx1 by1
    if {[overlap $ax0 $ax1 $bx0 $bx1] > 0} {
      set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set channel [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    } elseif {[overlap $ay0 $ay1 $by0 $by1] > 0} {
      set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set channel [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    } else {
      continue
    }
    if {$gap <= 0} {
      continue
    }

    # Skip pairs with a macro or a third tile between them
    lassign $channel cx0 cy0 cx1 cy1
    set plain 1
    foreach {name corners} [concat $sram_boxes $tile_boxes] {
      if {$name eq $first || $name eq $second} {
        continue
      }
      lassign $corners mx0 my0 mx1 my1
      if {[overlap $cx0 $cx1 $mx0 $mx1] > 0 && [overlap $cy0 $cy1 $my0 $my1] > 0} {
        set plain 0
      }
    }
    if {!$plain} {
      continue
    }
    set width [expr {double($gap) / $top_dbu}]
    puts [format "channel %-28s %-28s %6.2f um" $first $second $width]
    if {$width > $widest} {
      set widest $width
      set widest_pair "$first and $second"
    }
  }
}

if {$widest_pair eq ""} {
  puts "FLOORPLAN FAIL: no plain channel found between tiles"
  exit 1
}
puts [format "widest plain channel %.2f um (%s), at most %.0f um" $widest $widest_pair $channel_limit]
if {$widest > $channel_limit} {
  puts "FLOORPLAN FAIL: a plain channel is wider than $channel_limit um"
  incr failures
}

if {$failures} {
  puts "FLOORPLAN FAIL"
  exit 1
}
puts "FLOORPLAN PASS"
