# Abstract views of the placed tile, one corner per session
source $::env(FLOW_DIR)/open.tcl

set corner [lindex $corners 0]
set views $out/abstract
file mkdir $views

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
