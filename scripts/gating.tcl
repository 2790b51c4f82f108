# Gated-flop share and SLVT share over the tile copies and the top
# Usage: TILE_DB=... TOP_DB=... openroad -no_init -exit scripts/gating.tcl

set gated_limit 0.90
set slvt_limit 0.32

# Walks a clock pin's net up through buffers and inverters. Returns 1 when a clock gate drives it.
proc behind_gate {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB[0-9])} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc census {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set counts [dict create cells 0 slvt 0 flops 0 gated 0 tiles 0]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "sae_tile"} {
      dict incr counts tiles
    }
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    dict incr counts cells
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} {
      dict incr counts flops
      if {[behind_gate [[$inst findITerm CLK] getNet]]} {
        dict incr counts gated
      }
    }
  }
  odb::dbDatabase_destroy $db
  return $counts
}

foreach variable {TILE_DB TOP_DB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "GATING FAIL: no database in $variable"
    exit 1
  }
}

set tile [census $::env(TILE_DB)]
set top [census $::env(TOP_DB)]
set copies [dict get $top tiles]
if {$copies != 8} {
  puts "GATING FAIL: the top places $copies tiles, expected 8"
  exit 1
}

puts [format "%-6s %-44s %9s %9s %9s %9s" level database cells slvt flops gated]
foreach level {tile top} counts [list $tile $top] variable {TILE_DB TOP_DB} {
  puts [format "%-6s %-44s %9d %9d %9d %9d" $level $::env($variable) \
    [dict get $counts cells] [dict get $counts slvt] [dict get $counts flops] [dict get $counts gated]]
}

set cells [expr {$copies * [dict get $tile cells] + [dict get $top cells]}]
set slvt [expr {$copies * [dict get $tile slvt] + [dict get $top slvt]}]
set flops [expr {$copies * [dict get $tile flops] + [dict get $top flops]}]
set gated [expr {$copies * [dict get $tile gated] + [dict get $top gated]}]
if {$cells == 0 || $flops == 0} {
  puts "GATING FAIL: no cells or no flops found"
  exit 1
}

set gated_share [expr {double($gated) / $flops}]
set slvt_share [expr {double($slvt) / $cells}]
puts [format "total  %d tile copies and the top: %d cells, %d flops" $copies $cells $flops]
puts [format "gated flops  %.1f%% (%d of %d), at least %.0f%%" [expr {100 * $gated_share}] $gated $flops [expr {100 * $gated_limit}]]
puts [format "SLVT cells   %.1f%% (%d of %d), at most %.0f%%" [expr {100 * $slvt_share}] $slvt $cells [expr {100 * $slvt_limit}]]

if {$gated_share < $gated_limit || $slvt_share > $slvt_limit} {
  puts "GATING FAIL"
  exit 1
}
puts "GATING PASS"
