# Tile supply grid, kept at M5 and below so that the top can join it from above
source $::env(FLOW_DIR)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The straps stop at the core edge, clear of the signal pins on the north and south edges
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
