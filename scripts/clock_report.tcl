# Clock report of a layout stage by corner: insertion delay and skew at the registers, and the macros' lead
# Environment: IN_DB (database) or DEF, SDC, PLATFORM_DIR, REPORT (file to write), and for a routed layout
# optionally SPEF_SS and SPEF_FF. Exits with 1 if a macro leads the mean register of clk by less than the
# least lead at the fast corner.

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
if {[env_or SPEF_SS ""] ne "" && [env_or SPEF_FF ""] ne ""} {
  read_spef -corner ss $::env(SPEF_SS)
  read_spef -corner ff $::env(SPEF_FF)
  set source "the given parasitics"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/$route(extraction_rules)
  set source "extracted wires"
} else {
  set_wire_rc -clock -layer $cts(wire_layer)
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
close_report
exit [expr {$short ? 1 : 0}]
