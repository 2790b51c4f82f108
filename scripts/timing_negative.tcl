# Bad input for the flat timing check: forty hold buffers ahead of one tile flop's D, which
# another flop of the tile feeds. A Liberty view of the tile leaves such a path out.
# Usage: IN_DB=... OUT_DB=... openroad -no_init -exit scripts/timing_negative.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

# Cell that drives a net, or "" for a port or an undriven net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# First flop with another flop at most three cells back from its D
set victim ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  set cells [list [driver_of $net]]
  for {set depth 0} {$depth < 3 && $victim eq ""} {incr depth} {
    set fanin {}
    foreach cell $cells {
      if {$cell eq ""} {
        continue
      }
      if {[string match SDFH* [[$cell getMaster] getName]]} {
        set victim $inst
        set launch $cell
        break
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend fanin [driver_of [$iterm getNet]]
        }
      }
    }
    set cells $fanin
  }
  if {$victim ne ""} {
    break
  }
}
if {$victim eq ""} {
  puts "no flop fed from another flop"
  exit 1
}

lassign [$victim getLocation] x y
set data_pin [$victim findITerm D]
set net [$data_pin getNet]
$data_pin disconnect
for {set i 0} {$i < 40} {incr i} {
  set inst [odb::dbInst_create $block $buffer negative_delay_$i]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block negative_delay_net_$i]
  [$inst findITerm Y] connect $net
}
$data_pin connect $net
puts "victim [$victim getName]/D, launched by [$launch getName], forty buffers ahead"
write_db $::env(OUT_DB)
