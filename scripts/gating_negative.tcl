# Bad input for the gating check: a copy of a database with every clock gate bypassed
# Usage: IN_DB=... OUT_DB=... openroad -no_init -exit scripts/gating_negative.tcl
read_db $::env(IN_DB)

set bypassed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$clock eq "NULL" || $gated eq "NULL"} {
    continue
  }
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $clock
      incr bypassed
    }
  }
}
puts "bypassed $bypassed clock pins"
write_db $::env(OUT_DB)
