# Netlist and parasitics of one level for the flat clock check
# Usage: LEVEL=... DB=... OUT=... LIB_DIR=... FLOW_HOME=... [SPEF=...] [TILE_LIB=...]
#        openroad -no_init -exit scripts/clock_views.tcl
set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {[info exists ::env(TILE_LIB)]} {
  read_liberty $::env(TILE_LIB)
}
read_db $::env(DB)

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$level.v

# The flow's extracted SPEF when there is one. Otherwise the clock wires are estimated on M5
# as the flow's own tree step does, which makes every figure an estimate.
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  file copy -force $::env(SPEF) $out/$level.spef
  puts "parasitics: extracted, $::env(SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $out/$level.spef
  puts "parasitics: estimated from placement"
}
