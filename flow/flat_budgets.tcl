# Port budgets against the flat clock arrival, for the repairs of the top's ECO stage
#
# The SDC counts port budgets from the register nearest the mean clock arrival. The ECO's
# sessions time the tiles through their views, so that mean covers the top's registers
# alone, while flat the tiles' 133,000 flops set it. On run 26 the flat reference came
# 34 ps later at FF, and 39 request-port outputs that met hold here missed it flat by up
# to 3.2 ps. Each corner and mode is timed flat in a session of its own, and every port
# delay of the clock is set again so that it covers both references at every corner.

# A session's output goes to its log, and its exit code is kept once it ends
proc flat_session_output {channel log} {
  puts -nonewline $log [read $channel]
  if {[eof $channel]} {
    fconfigure $channel -blocking 1
    set code [catch {close $channel} message]
    close $log
    set ::flat_session_code($channel) [list $code $message]
    incr ::flat_session_ended
  }
}

proc flat_reference_arrivals {spef tag} {
  global out
  set netlist $out/${tag}_flat.v
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
  set sdc_dir [file dirname $::env(SDC)]
  set tile $::env(BUILD)/sae_tile

  # Three sessions at a time, 8 to 12 GB each
  set queue {}
  foreach mode {func shift} {
    foreach corner {ss ff} {
      lappend queue [list $corner $mode]
    }
  }
  set found {}
  set running {}
  while {[llength $queue] || [dict size $running]} {
    while {[llength $queue] && [dict size $running] < 3} {
      lassign [lindex $queue 0] corner mode
      set queue [lrange $queue 1 end]
      set report $out/${tag}_flat_${corner}_$mode.txt
      file delete $report
      set command [list env CORNER=$corner MODE=$mode SDC=$sdc_dir/sae_$mode.sdc TOP_NETLIST=$netlist \
        TOP_SPEF=$spef TILE_NETLIST=$tile/final.v TILE_SPEF=$tile/final_$corner.spef \
        LIB_DIR=$::env(LIB_DIR) FLOW_HOME=$::env(FLOW_HOME) FLOW_DIR=$::env(FLOW_DIR) REPORT=$report \
        sta -no_init -no_splash -threads 2 -exit $::env(FLOW_DIR)/flat_reference.tcl]
      set channel [open "|$command 2>@1" r]
      fconfigure $channel -blocking 0
      set log [open $out/${tag}_flat_${corner}_$mode.log w]
      fileevent $channel readable [list flat_session_output $channel $log]
      dict set running $channel $report
    }
    vwait ::flat_session_ended
    foreach channel [array names ::flat_session_code] {
      set report [dict get $running $channel]
      lassign $::flat_session_code($channel) code message
      unset ::flat_session_code($channel)
      dict unset running $channel
      if {$code || ![file exists $report]} {
        error "flat timing session for $report failed: $message"
      }
      set handle [open $report]
      foreach line [split [string trim [read $handle]] "\n"] {
        lassign $line clock mode corner registers mean middle pin early late
        dict set found $clock [list $corner $mode] [list [expr {1e-12 * $early}] [expr {1e-12 * $late}]]
      }
      close $handle
    }
  }
  return $found
}

# Early (min) and late (max) rising arrival of a clock at a pin, {side {corner seconds}}
proc clock_edges {clock pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key name corner edge
      if {$name eq $clock && $edge eq "rise"} {
        dict set found $side $corner $time
      }
    }
  }
  return $found
}

# Gaps in ps from a pin to each reference, {side {gap ...}}. The view reference counts at
# every corner of this session, and the flat one at each corner and mode timed flat.
proc reference_gaps {clock pin view flat} {
  set here [clock_edges $clock $pin]
  set gaps {}
  foreach side {min max} index {0 1} {
    dict for {corner time} [dict get $view $side] {
      if {![dict exists $here $side $corner]} {
        return ""
      }
      dict lappend gaps $side [expr {1e12 * ($time - [dict get $here $side $corner])}]
    }
    dict for {key times} $flat {
      set corner [lindex $key 0]
      if {![dict exists $here $side $corner]} {
        return ""
      }
      dict lappend gaps $side [expr {1e12 * ([lindex $times $index] - [dict get $here $side $corner])}]
    }
  }
  return $gaps
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc add_flat_budgets {spef tag} {
  global out summary
  set references [flat_reference_arrivals $spef $tag]
  set constraints $out/${tag}_budgets.sdc
  write_sdc -digits 4 $constraints
  set handle [open $constraints]
  set lines [split [read $handle] "\n"]
  close $handle

  set report [open $summary a]
  puts $report "\nflat port budgets ($tag)"
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock flat} $references {
    set delays {}
    set pins {}
    foreach line $lines {
      if {[regexp {^set_(input|output)_delay (\S+) (.*-clock \[get_clocks \{(\S+)\}\].*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> direction value options port_clock pin ports] && $port_clock eq $clock} {
        if {![regexp -- {-(min|max) } $options -> side]} {
          error "port delay without -min or -max: $line"
        }
        lappend delays [list $direction $side $value [string map {-add_delay ""} $options] $ports]
        dict set pins $pin 1
      }
    }
    if {[dict size $pins] != 1} {
      error "[dict size $pins] reference pins for the port delays of $clock"
    }
    set view_pin [sta::find_pin [lindex [dict keys $pins] 0]]
    set view [clock_edges $clock $view_pin]
    foreach {key times} $flat {
      puts $report [format "  %s %s %s: flat reference early %.1f ps, late %.1f ps; here %.1f and %.1f ps at %s" \
        $clock {*}$key [expr {1e12 * [lindex $times 0]}] [expr {1e12 * [lindex $times 1]}] \
        [expr {1e12 * [dict get $view min [lindex $key 0]]}] [expr {1e12 * [dict get $view max [lindex $key 0]]}] \
        [get_full_name $view_pin]]
    }

    # Each delay is set again in full, without -add_delay, so that it replaces the SDC's.
    # Inputs keep this session's reference. A later flat reference only delays their data,
    # which setup at the fast corners can spare.
    set input_gaps [reference_gaps $clock $view_pin $view $flat]

    # Outputs count from the register whose early arrival follows the flat reference most
    # closely across corners and modes, since the gap between the two references grows
    # with the corner's delays and hold at FF would otherwise carry SS's gap. The early
    # view reference then binds only setup, which has time to spare.
    set best ""
    set best_spread 1e9
    dict for {pin corners} [dict get $registers $clock] {
      set gaps [reference_gaps $clock $pin $view $flat]
      if {$gaps eq ""} {
        continue
      }
      set flat_gaps [lrange [dict get $gaps min] [dict size [dict get $view min]] end]
      if {[spread $flat_gaps] < $best_spread} {
        set best_spread [spread $flat_gaps]
        set best [list $pin $gaps]
      }
    }
    if {$best eq ""} {
      error "no register of $clock is timed at every corner"
    }
    lassign $best output_pin output_gaps

    set count 0
    foreach delay $delays {
      lassign $delay direction side value options ports
      if {$direction eq "input"} {
        set pin $view_pin
        set gaps [dict get $input_gaps $side]
        set value [expr {$value + ($side eq "max" ? [tcl::mathfunc::max {*}$gaps] : [tcl::mathfunc::min {*}$gaps])}]
      } else {
        set pin $output_pin
        set gaps [dict get $output_gaps $side]
        set value [expr {$value - ($side eq "max" ? [tcl::mathfunc::min {*}$gaps] : [tcl::mathfunc::max {*}$gaps])}]
      }
      eval set_${direction}_delay $value $options -reference_pin $pin $ports
      incr count
    }
    puts $report [format "  %s: %d port delays given again; inputs against %s, -max %+.1f ps; outputs against %s, -min %+.1f ps, -max %+.1f ps (flat spread %.1f ps)" \
      $clock $count [get_full_name $view_pin] [tcl::mathfunc::max {*}[dict get $input_gaps max]] \
      [get_full_name $output_pin] [expr {-[tcl::mathfunc::max {*}[dict get $output_gaps min]]}] \
      [expr {-[tcl::mathfunc::min {*}[dict get $output_gaps max]]}] $best_spread]
  }
  close $report
}
