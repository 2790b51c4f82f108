# Bad input for the scan shift: one scan flop with its scan enable tied low
# Usage: IN_DB=... OUT_DB=... openroad -no_init -exit scripts/scanshift_negative.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] negative_tie]
set net [odb::dbNet_create $block negative_tie_lo]
[$tie findITerm L] connect $net
set enable [$victim findITerm SE]
$enable disconnect
$enable connect $net
puts "scan enable of [$victim getName] tied low"
write_db $::env(OUT_DB)
