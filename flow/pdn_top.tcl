# Top supply grid
source $::env(FLOW_DIR)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset [expr {$rail_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}]

# Default via arrays above M6 break the V6 and V8 spacing rules, so the cut pitch is given
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles join through their M5 pins, SRAMs through their M4 pins
# The macro grids take no halo. With the placement halo there, the core grid lost its
# rail vias on the first row beside each macro, whose cells then reached VSS only
# through tens of um of M1 (run 12: 114 mV at a clock gate beside tile 2).
define_pdn_grid -name tiles -macro -cells sae_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M6}

define_pdn_grid -name srams -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
