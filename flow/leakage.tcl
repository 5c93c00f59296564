# rxe leakage stage on the routed database: cells with ample setup slack move from LVT to RVT
# Environment: IN_DB (routed database), SDC, PLATFORM_DIR, OUT_DIR, THREADS (default 4). Writes rxe.odb,
# rxe.def and leakage.rpt into OUT_DIR.
#
# The two flavours of a cell share its outline and pins, so a swap needs no placement or routing. A cell
# moves when the worst setup path through any of its pins keeps leakage(slack_min) at the slow corner. Then
# every endpoint whose worst path ends under leakage(slack_keep) gives back the swapped cells on that path,
# round by round, until no such path holds a swapped cell. A path that kept leakage(slack_keep) or less
# before the stage held no candidate, so the stage takes no path under leakage(slack_keep), and the worst
# setup slack of the block, in either mode, stays as it was. Clock network cells, clock gates, spares,
# revision cells and the synchronizers' first flops, whose resolution time a slower flop would shorten,
# stay as they are; the second flops may move, which keeps their hold onward as it was.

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
open_report $out_dir/leakage.rpt

# Design, timed against the built tree on extracted parasitics
read_db [required_env IN_DB]
read_corner_libraries $platform_dir {ss ff}
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]
set_wire_values $platform_dir
set block [ord::get_db_block]
set db [ord::get_db]
define_process_corner -ext_model_index $final(rcx_model,ss) ss
extract_parasitics -ext_model_file $platform_dir/$route(extraction_rules)
write_spef $out_dir/routed.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/routed.spef
}
note "Leakage stage of rxe"
lap "read and extraction"

proc worst_slack {delay scene} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -corner $scene -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}

# Worst setup slack at the slow corner through any pin of an instance, in ps
proc instance_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && [string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Database name of the instance of a path point, or an empty string for a port
proc point_instance {point} {
  set inst [sta::sta_to_db_inst [get_property [$point pin] instance]]
  expr {$inst eq "NULL" || $inst eq "" ? "" : [$inst getName]}
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set setup_before [worst_slack max ss]
set hold_ss_before [worst_slack min ss]
set hold_ff_before [worst_slack min ff]
note [format "before              setup at ss %.1f ps, hold at ss %.1f ps, hold at ff %.1f ps" \
  $setup_before $hold_ss_before $hold_ff_before]

# Candidates
set low $threshold_suffix(LVT)
set high $threshold_suffix(RVT)
set revision [revision_cells]
set candidates {}
set kept 0
set kept_synchronizers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match "*_ASAP7_75t$low" $name]} continue
  if {[$inst isDoNotTouch] || [spare_is $inst] || $inst in $revision || [string match $leakage(kept_masters) $name]} {
    incr kept
    continue
  }
  set kept_name 0
  foreach pattern $leakage(kept_cells) {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      set kept_name 1
    }
  }
  if {$kept_name} {
    incr kept_synchronizers
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set target [$db findMaster [string range $name 0 end-[string length $low]]$high]
  if {$target eq "NULL"} continue
  if {[drives_clock $inst]} {
    incr kept
    continue
  }
  if {[instance_setup_slack $inst] >= $leakage(slack_min)} {
    lappend candidates [list $inst $name $target]
  }
}
note "LVT cells kept      $kept (dont_touch, spares, revision, clock gates or clock network)"
note "synchronizer flops  $kept_synchronizers first stages kept"
if {$kept_synchronizers == 0} {
  error "no synchronizer flop matches leakage(kept_cells): $leakage(kept_cells)"
}
note "candidates          [llength $candidates] with $leakage(slack_min) ps of setup slack or more at ss"
lap "candidates"

set swapped {}
foreach candidate $candidates {
  lassign $candidate inst name target
  $inst swapMaster $target
  dict set swapped [$inst getName] $candidate
}
set setup [worst_slack max ss]
note [format "all swapped         setup at ss %.1f ps" $setup]
lap "swap"

# Back on every path under the kept slack
set reverted 0
set rounds 0
while {$rounds < $leakage(rounds)} {
  incr rounds
  set back 0
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count $leakage(paths_per_round) \
      -endpoint_path_count 1 -slack_max $leakage(slack_keep) -sort_by_slack] {
    foreach point [$path points] {
      set inst_name [point_instance $point]
      if {$inst_name eq "" || ![dict exists $swapped $inst_name]} continue
      lassign [dict get $swapped $inst_name] inst name target
      $inst swapMaster [$db findMaster $name]
      dict unset swapped $inst_name
      incr back
    }
  }
  if {!$back} {
    incr rounds -1
    break
  }
  incr reverted $back
  set setup [worst_slack max ss]
  note [format "round %d             %d back to LVT, setup at ss %.1f ps" $rounds $back $setup]
}
lap "paths restored"

set hold_ss [worst_slack min ss]
set hold_ff [worst_slack min ff]
note [format "after               setup at ss %.1f ps, hold at ss %.1f ps, hold at ff %.1f ps" $setup $hold_ss $hold_ff]
note "moved to RVT        [dict size $swapped] ([llength $candidates] swapped, $reverted back in $rounds rounds)"
set left 0
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count $leakage(paths_per_round) \
    -endpoint_path_count 1 -slack_max $leakage(slack_keep) -sort_by_slack] {
  foreach point [$path points] {
    set inst_name [point_instance $point]
    if {$inst_name ne "" && [dict exists $swapped $inst_name]} {
      incr left
      break
    }
  }
}
note "paths under $leakage(slack_keep) ps with a moved cell: $left"

# Results
write_db $out_dir/rxe.odb
write_def $out_dir/rxe.def
note ""
note "timing after the stage"
note_timing 3
note ""
note_cells
lap "figures"
note "run time            [expr {[clock seconds] - $start_time}] s"
close_report
if {$left > 0 || $setup < $setup_before - $leakage(tolerance)} {
  error [format "%d paths under %.0f ps hold a moved cell, and setup at ss is %.1f ps after the stage, against %.1f ps before" \
    $left $leakage(slack_keep) $setup $setup_before]
}
if {$hold_ff < $eco(hold_margin) || $hold_ss < $eco(hold_margin)} {
  error [format "hold is %.1f ps at ff and %.1f ps at ss after the stage, under the margin of %.1f ps" \
    $hold_ff $hold_ss $eco(hold_margin)]
}
