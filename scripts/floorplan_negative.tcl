# Bad input for the floorplan figures: the north row of tiles moved 13 um further north
# Usage: IN_DB=... OUT_DB=... openroad -no_init -exit scripts/floorplan_negative.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set shift [expr {13 * [$block getDbUnitsPerMicron]}]

set moved 0
foreach inst [$block getInsts] {
  if {[regexp {g_sub\\?\[[01]\\?\]\.u_tile$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    incr moved
  }
}
if {$moved != 2} {
  puts "found $moved tiles of the north row, expected 2"
  exit 1
}
write_db $::env(OUT_DB)
