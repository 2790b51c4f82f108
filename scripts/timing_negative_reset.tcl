# Bad input for the flat timing check's count of reset synchronizer first stages: the buffer
# that drives the core reset synchronizer's first stage becomes an inverter, with the same
# pins and nets, so that the extracted parasitics still fit. That D is then reached through
# a cell other than buffers, and must be listed as unconstrained.
# Usage: IN_DB=... OUT_DB=... openroad -no_init -exit scripts/timing_negative_reset.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set victim [$block findInst {u_core_reset_sync.first_stage$_DFF_P_}]
if {$victim eq "NULL"} {
  puts "no first stage u_core_reset_sync.first_stage\$_DFF_P_"
  exit 1
}
set driver ""
foreach iterm [[[$victim findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
  puts "the first stage's D is not driven by a BUF cell"
  exit 1
}
set master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
if {![$driver swapMaster $master]} {
  puts "[$driver getName] could not become an inverter"
  exit 1
}
puts "victim [$victim getName]/D, driven by [$driver getName], now [$master getName]"
write_db $::env(OUT_DB)
