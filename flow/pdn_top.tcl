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
# Over each tile the M6 straps keep the core grid's width and pitch but are shifted so
# that one pair runs across the tile's middle, where the tile's M5 supply pins have
# their centres: the drop on a tile row grew with its middle's distance from the nearest
# M6 strap (run 17, VDD: 1.50% at 1.0 um, 1.64% at 1.2, 1.96% at 3.2, 2.17% at 5.3).
# An M6 stripe of a macro grid replaces the core grid's M6 over the macro. Its offset
# counts from the tile's lower edge to the first strap's centre.
set tile_height [expr {[[[ord::get_db] findMaster sae_tile] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m6_pair_centre [expr {($m6_strap_width + 0.096) / 2}]
set tile_m6_offset [expr {fmod($tile_height / 2 - $m6_pair_centre, $upper_strap_pitch)}]
add_pdn_stripe -grid tiles -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $upper_strap_pitch -offset $tile_m6_offset
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name srams -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
