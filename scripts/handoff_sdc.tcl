# Constraints of one mode for the hand-off, written out in full
# Environment: IN_DB (final database), SDC (the mode's constraints without set_driving_cell), SPEF (slow corner
# parasitics), PLATFORM_DIR, OUT (file to write). The port budgets count from the mean clock arrival at the slow
# corner, which the written file gives as the clock pin of the register nearest that mean.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

# Design at the slow corner
read_db [required_env IN_DB]
read_corner_libraries [required_env PLATFORM_DIR] ss
read_spef [required_env SPEF]
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]

# Written constraints
set out [required_env OUT]
write_sdc -no_timestamp $out

# The file must stand alone
set channel [open $out]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\s} $text]} {
  error "$out sources another file"
}
foreach word {set_driving_cell at_mean_arrival} {
  if {[string first $word $text] >= 0} {
    error "$out holds $word"
  }
}
if {[string first "-reference_pin" $text] < 0} {
  error "$out gives no port budget against a register clock pin"
}
puts "wrote $out"
