# Clock arrival figures at register and macro clock pins

# Arrival of the rising edge at a clock pin, midway between early and late, in ps
proc clock_pin_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Clock pins of the rising-edge registers of a clock, without macros and clock gates
proc register_clock_pins {clock} {
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $::macro_masters} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {!$gate} {
      lappend found $pin
    }
  }
  return $found
}

# Figures of one clock at one scene, as a dict of the register count, their arrivals and skew, and the macro arrivals
proc clock_figures {clock scene} {
  set times {}
  foreach pin [register_clock_pins $clock] {
    set time [clock_pin_arrival $pin $clock $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "clock $clock reaches no register at $scene"
  }
  set least [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set macros {}
  foreach inst [block_instances] {
    set pin [get_pins -quiet [$inst getName]/$::cts(macro_clock_pin)]
    if {$pin eq ""} continue
    set time [clock_pin_arrival $pin $clock $scene]
    if {$time ne ""} {
      dict set macros [$inst getName] $time
    }
  }
  dict create registers [llength $times] least $least mean $mean latest $latest skew [expr {$latest - $least}] macros $macros
}

# Table of the clock figures, by clock and scene, through note
proc note_clock_figures {clocks scenes} {
  note "clock     corner  registers  least ps  mean ps  latest ps  skew ps  macro lead ps (least, mean)"
  foreach clock $clocks {
    foreach scene $scenes {
      set figures [clock_figures $clock $scene]
      set lead "-"
      set leads [lmap time [dict values [dict get $figures macros]] { expr {[dict get $figures mean] - $time} }]
      if {[llength $leads]} {
        set lead [format "%.1f, %.1f" [tcl::mathfunc::min {*}$leads] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
      }
      note [format "%-9s %-7s %9d %9.1f %8.1f %10.1f %8.1f  %s" $clock $scene [dict get $figures registers] \
        [dict get $figures least] [dict get $figures mean] [dict get $figures latest] [dict get $figures skew] $lead]
    }
  }
}

# Least lead of the macros over the mean register arrival at one scene
proc macro_lead {clock scene} {
  set figures [clock_figures $clock $scene]
  set mean [dict get $figures mean]
  tcl::mathfunc::min {*}[lmap time [dict values [dict get $figures macros]] { expr {$mean - $time} }]
}
