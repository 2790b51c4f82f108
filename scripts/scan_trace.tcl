# Scan chains of one level traced on its database, and its netlist for simulation
# Usage: LEVEL=sae_tile DB=... OUT=... [TILE_CHAINS=...] openroad -no_init -exit scripts/scan_trace.tcl
set level $::env(LEVEL)
set out $::env(OUT)
read_db $::env(DB)
set block [ord::get_db_block]

# A top chain runs through a tile's chain as one segment of known length and polarity
set tile_chains {}
if {[info exists ::env(TILE_CHAINS)]} {
  set file [open $::env(TILE_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) length (\d+) inverted (\d+)} $line -> index length inverted]} {
      dict set tile_chains $index [list $length $inverted]
    }
  }
  close $file
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walks back from a scan output to a scan input. Returns the input index, the flop count,
# the polarity and a reason when the chain is broken.
proc trace_chain {net} {
  global tile_chains on_chain
  set flops 0
  set inverted 0
  set limit [llength [[ord::get_db_block] getInsts]]
  for {set step 0} {$step <= $limit} {incr step} {
    if {$net eq "NULL"} {
      return [list -1 $flops $inverted "an unconnected pin"]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
          return [list $index $flops $inverted ""]
        }
      }
      return [list -1 $flops $inverted "net [$net getName] without a driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
      set inverted [expr {!$inverted}]
      dict set on_chain [$inst getName] 1
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB[0-9])} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sae_tile" && [regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> index]} {
      if {![dict exists $tile_chains $index]} {
        return [list -1 $flops $inverted "tile chain $index, which the tile trace does not give"]
      }
      lassign [dict get $tile_chains $index] length tile_inverted
      incr flops $length
      set inverted [expr {$inverted ^ $tile_inverted}]
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    } else {
      return [list -1 $flops $inverted "$master [$inst getName]"]
    }
  }
  return [list -1 $flops $inverted "a loop"]
}

# Chains, from each scan output
set on_chain {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend outputs $index
  }
}
set report [open $out/${level}_chains.txt w]
set header [open $out/${level}_chains.svh w]
set lengths {}
set polarities {}
set broken 0
foreach index [lsort -integer $outputs] {
  lassign [trace_chain [[$block findBTerm "scan_out\[$index\]"] getNet]] start flops inverted reason
  if {$reason ne "" || $start != $index} {
    set why [expr {$reason ne "" ? "ends on $reason" : "starts at scan_in\[$start\]"}]
    puts $report "chain $index broken after $flops flops: $why"
    incr broken
    lappend lengths 0
    lappend polarities 0
  } else {
    puts $report "chain $index length $flops inverted $inverted"
    lappend lengths $flops
    lappend polarities $inverted
  }
}

# Flops that no chain reaches
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set unchained [expr {$flops - [dict size $on_chain]}]
puts $report "flops $flops unchained $unchained broken $broken"
close $report

puts $header "localparam int CHAINS = [llength $outputs];"
puts $header "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $header "localparam bit INVERTED \[CHAINS\] = '{[join $polarities {, }]};"
close $header

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/${level}.v
