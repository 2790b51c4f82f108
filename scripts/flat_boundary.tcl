# Boundary procs of the flat timing check, taken from its script so that every flat session
# joins the nets through the tile pins the same way. The caller gives refuse.
set wanted {name_map spef_units net_blocks net_sections mapped joined_node add_half join_boundary}
set channel [open [file join [file dirname [info script]] timing_flat.tcl]]
set command ""
foreach line [split [read $channel] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*proc\s+(\S+)} $command -> name] && $name in $wanted} {
    eval $command
    set wanted [lsearch -all -inline -not -exact $wanted $name]
  }
  set command ""
}
close $channel
if {[llength $wanted]} {
  refuse "no proc $wanted in timing_flat.tcl"
}
