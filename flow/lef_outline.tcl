# Abstract LEF with the block's whole outline as its obstruction
# write_abstract_lef obstructs the bounding box of what is drawn, which grows from the
# placed tile to the routed one (routing reached 0.43 um from the west edge where cells
# start at 1.10 um). The top is routed on the early view and timed on the final one, so
# both views obstruct the whole outline. No pin stands on the west or east edge.
proc write_outline_lef {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  write_abstract_lef -bloat_occupied_layers $file
  set outline [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set inside 0
  set changed 0
  set result {}
  foreach line $lines {
    if {[regexp {^  OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^  END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
      incr changed
    }
    lappend result $line
  }
  if {$changed == 0} {
    error "no obstruction in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $result \n]
  close $channel
}
