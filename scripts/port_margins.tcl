# Port margins of the final layout: worst slack through each interface's ports in the functional mode
# Environment: IN_DB (final database), SDC (functional constraints), SPEF (parasitics of the corner),
# CORNER (ss for setup, ff for hold), PLATFORM_DIR, REPORT. One corner is loaded in a session.
# For each interface (pl_, jd_, mr_, reg_) the report gives the worst slack of the paths that start at its
# input ports and of those that end at its output ports, with the clocks' uncertainty taken. The register
# port's reset pin, which the constraints bound into its synchronizer, is left out.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

set corner [required_env CORNER]
if {$corner ni {ss ff}} {
  error "CORNER must be ss or ff, not $corner"
}
set delay [expr {$corner eq "ss" ? "max" : "min"}]
read_db [required_env IN_DB]
read_corner_libraries [required_env PLATFORM_DIR] [list $corner]
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]
read_spef [required_env SPEF]
open_report [required_env REPORT]

note "Port margins at [string toupper $corner] ([expr {$delay eq "max" ? "setup" : "hold"}]), functional mode, ps"
note [format "%-8s %12s %12s" interface input output]
foreach group {pl_ jd_ mr_ reg_} {
  set inputs [lsearch -all -inline -not [lmap port [get_ports -quiet "${group}*" -filter "direction == input"] {
    get_full_name $port
  }] reg_rst_n]
  set outputs [lmap port [get_ports -quiet "${group}*" -filter "direction == output"] { get_full_name $port }]
  if {![llength $inputs] || ![llength $outputs]} {
    error "interface $group has no input or no output port"
  }
  set row {}
  foreach {side ports} [list input $inputs output $outputs] {
    set option [expr {$side eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths -path_delay $delay $option [get_ports $ports] -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
      error "no timed path through the $side ports of $group"
    }
    lappend row [expr {[[lindex $ends 0] slack] * 1e12}]
  }
  note [format "%-8s %12.1f %12.1f" $group {*}$row]
}
close_report
