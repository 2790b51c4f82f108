# Abstract views of the placed or clock-tree tile, one corner per session
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/lef_outline.tcl

set corner [lindex $corners 0]
set views [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "$out/abstract"}]
file mkdir $views

# With a built tree the clocks are propagated, so the arcs carry the tile's own latency
if {[info exists ::env(CLOCK_TREE)]} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

if {$corner eq "ss"} {
  write_outline_lef $views/$level.lef
}
