# Flat clock arrival at the register that the port budgets count from, one corner and mode
# Usage: CORNER=ss|ff MODE=func|shift SDC=... TOP_NETLIST=... TOP_SPEF=... TILE_NETLIST=...
#        TILE_SPEF=... LIB_DIR=... FLOW_HOME=... REPORT=... sta -no_init -exit flow/flat_reference.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# Liberty of the corner
set tag [string toupper $corner]
suppress_msg 1212
foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_*_{LVT,SLVT,RVT}_${tag}_nldm_*.lib] {
  read_liberty $lib
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# Both netlists, each tile copy through its own cells
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes sae
set tiles [get_cells -filter "ref_name == sae_tile" *]
if {[llength $tiles] != 8} {
  error "[llength $tiles] tile copies linked, not 8"
}

# Parasitics, with each net through a tile pin joined from both halves and read last
source $::env(FLOW_DIR)/boundary_spef.tcl
set boundary [file rootname $::env(REPORT)]_boundary.spef
lassign [join_boundary $::env(TOP_SPEF) $::env(TILE_SPEF) [lmap tile $tiles {get_full_name $tile}] $boundary] \
  joined missing
if {$joined == 0 || $missing} {
  error "$missing tile pins without a net in $::env(TILE_SPEF)"
}
read_parasitics $::env(TOP_SPEF)
foreach tile $tiles {
  read_parasitics $::env(TILE_SPEF) [get_full_name $tile]
}
read_parasitics $boundary
file delete $boundary

# Constraints as sign-off reads them in this mode
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $tag SIGNOFF_ROLE [dict get {ss slow ff fast} $corner]] {
  set ::$name $value
  set ::env($name) $value
}
source $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# Mean arrival and the register nearest it, in ps, for each clock
set report [open $::env(REPORT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [::clock_arrival::measure $name] name pins means
  lassign [at_mean_arrival $name] -> -> -> pin
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set vertex [lindex [$pin vertices] 0]
  set early [lindex [dict values [::clock_arrival::edges $vertex rise min]] 0]
  set late [lindex [dict values [::clock_arrival::edges $vertex rise max]] 0]
  puts $report [format "%s %s %s %d %.2f %.2f %s %.2f %.2f" $name $mode $corner [dict size $pins] \
    [expr {1e12 * [lindex [dict values $means] 0]}] [expr {1e12 * [lindex [dict values [dict get $times $name]] 0]}] \
    [get_full_name $pin] [expr {1e12 * $early}] [expr {1e12 * $late}]]
}
close $report
