# Clock report of a layout stage by corner: insertion delay and skew at the registers, and the macros' lead
# Environment: IN_DB (database) or DEF, SDC, PLATFORM_DIR, REPORT (file to write), and for a routed layout
# SPEF_SS and SPEF_FF (both or neither). Exits with 1 if a macro leads the mean register of clk by less than
# the least lead at the fast corner, and with BOUNDS (name=ps ...) also if a figure of clk exceeds its bound:
# skew (at SS and at FF), insertion (mean at SS, over the macro gates' own mean delay at SS) and port_skew
# (the widest spread of a port register from the mean of all at SS; ports as the SDC times them).

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/clocks.tcl

set platform_dir [required_env PLATFORM_DIR]
open_report [required_env REPORT]

# Design
if {[env_or IN_DB ""] ne ""} {
  read_db $::env(IN_DB)
} else {
  read_platform_lefs $platform_dir
  read_def [required_env DEF]
}
read_corner_libraries $platform_dir {ss ff}
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]
set_wire_values $platform_dir

# Parasitics from the given SPEF, from the routed wires, or from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {([env_or SPEF_SS ""] eq "") != ([env_or SPEF_FF ""] eq "")} {
  error "SPEF_SS and SPEF_FF go together"
}
if {[env_or SPEF_SS ""] ne ""} {
  read_spef -corner ss $::env(SPEF_SS)
  read_spef -corner ff $::env(SPEF_FF)
  set source "the given parasitics"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/$route(extraction_rules)
  set source "extracted wires"
} else {
  # as the clock tree stage estimates them
  set_wire_rc -clock -layer $cts(wire_layer)
  set_extraction_rules_file $platform_dir/$route(extraction_rules)
  estimate_parasitics -placement
  set source "placement estimates"
}
note "Clocks of rxe, timed on $source"
note ""

# Registers by clock and corner
note_clock_figures {clk reg_clk} {ss ff}

# Macros against the mean register of clk
set figures(ss) [clock_figures clk ss]
set figures(ff) [clock_figures clk ff]
note ""
note "macro                                  arrival ss  lead ss   arrival ff  lead ff"
set short 0
foreach name [lsort [dict keys [dict get $figures(ss) macros]]] {
  set line [format "%-38s" $name]
  foreach corner {ss ff} {
    set time [dict get $figures($corner) macros $name]
    set lead [expr {[dict get $figures($corner) mean] - $time}]
    append line [format " %10.1f %8.1f " $time $lead]
    if {$corner eq "ff" && $lead < $cts(macro_lead_min)} {
      incr short
    }
  }
  note $line
}
note ""
if {$short} {
  note "FAIL: $short macros lead the registers of clk by less than $cts(macro_lead_min) ps at ff"
} else {
  note "PASS: every macro leads the registers of clk by $cts(macro_lead_min) ps or more at ff"
}

# Figures of clk against their bounds
set over 0
set bounds [env_or BOUNDS ""]
if {$bounds ne ""} {
  set figure(skew_ss) [dict get $figures(ss) skew]
  set figure(skew_ff) [dict get $figures(ff) skew]
  # The macro gates' own delay, CLK to GCLK, at SS
  set gate_delays {}
  foreach inst [block_instances] {
    set iterm [$inst findITerm $cts(macro_clock_pin)]
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isOutputSignal]} continue
      set gate [[$other getInst] getName]
      set in [clock_pin_arrival [get_pins $gate/$cts(gate_clock_pin)] clk ss]
      set out [clock_pin_arrival [get_pins $gate/$cts(gate_output_pin)] clk ss]
      if {$in eq "" || $out eq ""} {
        error "no arrival at the clock gate $gate of [$inst getName]"
      }
      lappend gate_delays [expr {$out - $in}]
    }
  }
  if {[llength $gate_delays] != [llength [block_instances]]} {
    error "[llength $gate_delays] macro clock gates for [llength [block_instances]] macros"
  }
  set gate_delay [expr {[tcl::mathop::+ {*}$gate_delays] / [llength $gate_delays]}]
  set figure(insertion) [expr {[dict get $figures(ss) mean] - $gate_delay}]
  # Port registers: those that an input port reaches or that reach an output port, other than clocks
  set port_pins {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    foreach pin [get_fanout -from $port -endpoints_only] {
      set inst [$pin instance]
      dict set port_pins [get_full_name $inst] 1
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {[$pin is_top_level_port]} continue
      dict set port_pins [get_full_name [$pin instance]] 1
    }
  }
  set mean [dict get $figures(ss) mean]
  set widest 0.0
  set widest_pin ""
  set port_registers 0
  foreach pin [register_clock_pins clk] {
    if {![dict exists $port_pins [get_full_name [$pin instance]]]} continue
    set time [clock_pin_arrival $pin clk ss]
    if {$time eq ""} {
      error "no arrival of clk at the port register [get_full_name $pin]"
    }
    incr port_registers
    if {abs($time - $mean) > $widest} {
      set widest [expr {abs($time - $mean)}]
      set widest_pin [get_full_name $pin]
    }
  }
  if {!$port_registers} {
    error "no port register of clk"
  }
  set figure(port_skew) $widest
  note ""
  note "clk against its bounds (ps)"
  note [format "  skew at SS             %6.1f" $figure(skew_ss)]
  note [format "  skew at FF             %6.1f" $figure(skew_ff)]
  note [format "  insertion at SS        %6.1f  mean %.1f less the macro gates' own delay, %.1f in the mean (%.1f to %.1f)" \
    $figure(insertion) [dict get $figures(ss) mean] $gate_delay [tcl::mathfunc::min {*}$gate_delays] [tcl::mathfunc::max {*}$gate_delays]]
  note [format "  port skew at SS        %6.1f  %d port registers, widest %s" $figure(port_skew) $port_registers $widest_pin]
  foreach {name limit} [string map {= " "} $bounds] {
    set keys [expr {$name eq "skew" ? {skew_ss skew_ff} : [list $name]}]
    foreach key $keys {
      if {![info exists figure($key)]} {
        error "no figure $name for a bound"
      }
      if {$figure($key) > $limit} {
        note [format "FAIL: %s is %.1f ps, over its bound of %s ps" $key $figure($key) $limit]
        incr over
      } else {
        note [format "PASS: %s is %.1f ps, within its bound of %s ps" $key $figure($key) $limit]
      }
    }
  }
}
close_report
exit [expr {$short || $over ? 1 : 0}]
