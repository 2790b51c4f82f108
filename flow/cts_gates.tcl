# Clock gates of the top by region: sourced by the clock-tree stage where the settings
# set clock_gate_regions. Defines clock_gates_before_tree and clock_gates_after_tree.
proc clock_gates_before_tree {} {
  error "cts_gates.tcl: no region split is written yet"
}
proc clock_gates_after_tree {} {
}
