# The floorplan check must fail on a database that we break on purpose
# Usage: LEVEL=sae ODB=build/flow/sae/place.odb OUT=build/checks openroad -exit -no_splash flow/checks/floorplan_negative.tcl
set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out
read_db $::env(ODB)
set block [ord::get_db_block]

# The top gets a tile mirrored the wrong way. The tile has no macro, so one of its
# beat pins is moved from the north edge to the south edge instead.
if {$level eq "sae"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sae_tile"} {
      break
    }
  }
  set placement [$inst getPlacementStatus]
  set before [$inst getBBox]
  set x0 [$before xMin]
  set y0 [$before yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient MX

  # Turning pivots on the origin, so put the outline back where it was
  lassign [$inst getLocation] x y
  set after [$inst getBBox]
  $inst setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
  $inst setPlacementStatus $placement
  set broken "[$inst getName] turned to MX"
  set expected macros/orientation
} else {
  set bterm [$block findBTerm "in_keep\[0\]"]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 [[$block getDieArea] yMin] $x1 [expr {[[$block getDieArea] yMin] + $height}]
  $bpin setPlacementStatus PLACED
  set broken "in_keep\[0\] moved to the south edge"
  set expected pins/sides
}
set bad $out/${level}_negative.odb
write_db $bad

# Run the check on it
set status [catch {exec env LEVEL=$level ODB=$bad openroad -exit -no_splash [file dirname [info script]]/floorplan.tcl 2>@1} report]
puts $report
set caught [regexp -line "^FAIL $expected " $report]
if {$status && $caught} {
  puts "NEGATIVE PASS $level: the check failed on $expected after $broken"
} else {
  puts "NEGATIVE FAIL $level: the check did not fail on $expected after $broken"
  exit 1
}
