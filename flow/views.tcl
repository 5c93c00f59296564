# Views of rxe for the level above, one corner a session
# Environment: IN_DB (final database), SDC (functional constraints without driving cells), SPEF (the
# corner's parasitics), CORNER (ss, tt or ff), PLATFORM_DIR, OUT_DIR, THREADS (default 4), ABSTRACT (1 to write
# the LEF abstract too). Writes rxe_CORNER.lib and, with ABSTRACT, rxe.lef into OUT_DIR.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

set_thread_count [env_or THREADS 4]
set platform_dir [required_env PLATFORM_DIR]
set out_dir [required_env OUT_DIR]
set corner [required_env CORNER]
file mkdir $out_dir

# Design at one corner
# With several corners loaded the fast view takes the slow clock-to-output, so each corner has a session.
read_db [required_env IN_DB]
read_corner_libraries $platform_dir [list $corner]
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]
read_spef [required_env SPEF]

# Timing model
write_timing_model -library_name rxe_$corner -cell_name rxe $out_dir/rxe_$corner.lib

# Abstract
if {[env_or ABSTRACT 0]} {
  write_abstract_lef -bloat_occupied_layers $out_dir/rxe.lef
}
