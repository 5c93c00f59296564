# rxe final stage: fill, final database, netlists and parasitics
# Environment: IN_DB (routed database), SDC, PLATFORM_DIR, OUT_DIR, THREADS (default 4). Writes rxe.odb,
# rxe.def, rxe.v, rxe_power.v, rxe_ss.spef, rxe_tt.spef, rxe_ff.spef and final.rpt into OUT_DIR.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/figures.tcl
source $flow_dir/clocks.tcl
source $flow_dir/spares.tcl

set start_time [clock seconds]
set lap_time $start_time
set_thread_count [env_or THREADS 4]
set platform_dir [required_env PLATFORM_DIR]
set out_dir [required_env OUT_DIR]
file mkdir $out_dir
open_report $out_dir/final.rpt

# Design
read_db [required_env IN_DB]
read_corner_libraries $platform_dir {ss ff}
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]
set_wire_values $platform_dir
set block [ord::get_db_block]
note "Final stage of rxe"
note ""
lap "read"

# Fill
# Fill goes into the gaps of the rows only, so the taps stay where they are.
set fill_masters {}
foreach flavour $threshold_flavours {
  foreach cell $final(fill_cells) {
    lappend fill_masters ${cell}_ASAP7_75t$threshold_suffix($flavour)
  }
}
filler_placement $fill_masters
global_connect
check_placement
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_count
  }
}
note "fill cells          $fill_count"
lap "fill"

# Rules after fill
drt::check_drc -output_file $out_dir/drc.rpt
set violations 0
set drc_file [open $out_dir/drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc_file
note "router violations   $violations"
if {$violations > 0} {
  close_report
  error "$violations rule violations after fill, see $out_dir/drc.rpt"
}
lap "rule check"

# Results, written before any extraction
write_db $out_dir/rxe.odb
write_def $out_dir/rxe.def
write_verilog $out_dir/rxe.v
write_verilog -include_pwr_gnd $out_dir/rxe_power.v
lap "database and netlists"

# Parasitics by corner
# The platform's extraction rules hold a single model, which every corner takes. The typical corner's
# file serves its timing view only.
foreach corner {ss tt ff} {
  define_process_corner -ext_model_index $final(rcx_model,$corner) $corner
  extract_parasitics -ext_model_file $platform_dir/$route(extraction_rules)
  write_spef $out_dir/rxe_$corner.spef
}
lap "extraction"

# Timing on the written parasitics
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/rxe_$corner.spef
}
note_timing
note ""
note_clock_figures {clk reg_clk} {ss ff}
note_cells
lap "timing"

# Timing and netlist with every revision pair swapped
# The parasitics stay those of the layout as built. The tie nets carry constants, so the paths that the
# swap opens run only on nets whose wiring the swap leaves as it is.
set revision_pins [revision_swap]
note ""
note "revision pairs swapped, $revision_pins reader pins moved"
set revision_worst {}
foreach {label delay scene} {"setup at ss" max ss "hold at ss" min ss "hold at ff" min ff} {
  set worst ""
  dict for {clock figures} [slack_by_clock $delay $scene] {
    set slack [lindex $figures 0]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  note [format "%-21s %8.1f ps" $label $worst]
  lappend revision_worst $worst
}
note_worst_paths min ff 3
write_verilog $out_dir/rxe_revision_swapped.v
revision_swap
lap "revision swapped"
note "run time            [expr {[clock seconds] - $start_time}] s"
close_report
if {[tcl::mathfunc::min {*}$revision_worst] < 0} {
  error "timing fails with the revision pairs swapped: [join $revision_worst {, }] ps"
}
