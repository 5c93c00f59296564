# rxe routing stage
# Environment: IN_DB (clock tree database), SDC, PLATFORM_DIR, OUT_DIR, THREADS (default 4). Writes rxe.odb,
# rxe.def, route.rpt, congestion.rpt and drc.rpt into OUT_DIR.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/figures.tcl
source $flow_dir/clocks.tcl
source $flow_dir/hold_guards.tcl
source $flow_dir/spares.tcl

set start_time [clock seconds]
set lap_time $start_time
set_thread_count [env_or THREADS 4]
set platform_dir [required_env PLATFORM_DIR]
set out_dir [required_env OUT_DIR]
file mkdir $out_dir
open_report $out_dir/route.rpt

# Design, timed against the built tree
read_db [required_env IN_DB]
read_corner_libraries $platform_dir {ss ff}
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]
set_wire_values $platform_dir
set_wire_rc -clock -layer $cts(wire_layer)
set_extraction_rules_file $platform_dir/$route(extraction_rules)
set_routing_layers -signal $signal_layers -clock $cts(trunk_layers)
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells $post_cts(dont_use)]
keep_scan_flavour
set block [ord::get_db_block]
note "Routing of rxe"
note ""
lap "read"

# Global route
# Without -allow_congestion the router stops the stage on any edge over its real capacity. Edges over the
# capacity less the adjustments still have free tracks, and are counted for the report.
foreach {layers adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}
file delete -force $out_dir/congestion.rpt
global_route -congestion_iterations $route(congestion_iterations) -congestion_report_file $out_dir/congestion.rpt
set edges 0
set excess_tracks 0
if {[file exists $out_dir/congestion.rpt]} {
  set congestion_file [open $out_dir/congestion.rpt]
  foreach line [split [read $congestion_file] \n] {
    if {[regexp {congestion:([0-9]+)} $line -> excess]} {
      incr edges
      incr excess_tracks $excess
    }
  }
  close $congestion_file
}
note "global route        0 tracks of overflow, $edges gcell edges over the adjusted capacity by $excess_tracks tracks"
lap "global route"

# Repair on global routes
# Hold is mended here to the timing budget's margin and a few ps more, since extraction reads some paths
# faster than the global routes, with delay cells allowed. Only the ends under the margin get cells, as the
# repair otherwise pads ends that meet it too.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_utilization $post_cts(max_utilization)
repair_timing -setup -setup_margin $route(setup_margin) -max_utilization $post_cts(max_utilization)
set names [instance_names]
set guarded [guard_port_buffers $post_cts(port_setup_reserve)]
set crossing_ends [guard_crossing_ends $post_cts(crossing_end_clocks)]
unset_dont_use [get_lib_cells $post_cts(hold_cells)]
repair_timing -hold -hold_margin $route(hold_margin) -max_utilization $post_cts(max_utilization) \
  -max_buffer_percent $post_cts(max_buffer_percent) -hold_missed_only
revision_hold_repair -global_routing -hold_margin $route(hold_margin) -max_utilization $post_cts(max_utilization) \
  -max_buffer_percent $post_cts(max_buffer_percent) -hold_missed_only
set_dont_use [get_lib_cells $post_cts(hold_cells)]
release_port_buffers $guarded
release_crossing_ends $crossing_ends
lassign [added_buffers $names] hold_buffers hold_buffers_at_macros
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
note ""
note "hold buffers        $hold_buffers, $hold_buffers_at_macros of them at macro inputs"
note "port buffers kept   [llength [lindex $guarded 0]] with under $post_cts(port_setup_reserve) ps of setup slack"
foreach {from to} $post_cts(crossing_end_clocks) {
  lassign [crossing_hold_cells $from $to] paths worst
  note [format "crossing $from to $to: %d paths through hold cells, at most %.1f ps in them" $paths $worst]
}
note ""
note "timing on global routes"
note_timing 3
lap "repair on global routes"

# Detailed route
# A route that does not converge stops at the time limit with its violations, which fail the stage below.
detailed_route -output_drc $out_dir/drc.rpt -verbose 1 -droute_time_limit $route(time_limit)
drt::check_drc -output_file $out_dir/drc_check.rpt
set violations 0
set drc_file [open $out_dir/drc_check.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc_file
set wiring_faults [check_wiring]
note ""
note "router violations   $violations"
note "wiring faults       $wiring_faults"
lap "detailed route"

# Results, written before any extraction
write_db $out_dir/rxe.odb
write_def $out_dir/rxe.def

# Timing on extracted wires
extract_parasitics -for_timing
note ""
note "timing on extracted wires"
note_timing
note ""
note_clock_figures {clk reg_clk} {ss ff}
note_cells
lap "extracted timing"
note "run time            [expr {[clock seconds] - $start_time}] s"
close_report
if {$violations > 0 || $wiring_faults > 0} {
  error "$violations router violations and $wiring_faults wiring faults, see $out_dir/drc_check.rpt"
}
