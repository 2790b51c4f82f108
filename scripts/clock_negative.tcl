# Bad input for the clock check: eight extra buffers ahead of one flop's clock pin
# Usage: IN_DB=... OUT_DB=... openroad -no_init -exit scripts/clock_negative.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set victim ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
lassign [$victim getLocation] x y
set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect

for {set i 0} {$i < 8} {incr i} {
  set inst [odb::dbInst_create $block $buffer negative_delay_$i]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block negative_delay_net_$i]
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net
puts "eight buffers ahead of [$victim getName]/CLK"
write_db $::env(OUT_DB)
