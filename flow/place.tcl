# rxe placement stage
# Environment: IN_DB (floorplan database) or IN_DEF (floorplan DEF), SDC (functional constraints),
# PLATFORM_DIR, OUT_DIR, THREADS (default 4). Writes rxe.def, rxe.odb, rxe.v,
# scan_chains.txt and place.rpt into OUT_DIR. Run from the repository's top folder, where the SDC's
# own source paths start.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

set start_time [clock seconds]
set_thread_count [env_or THREADS 4]
set platform_dir [required_env PLATFORM_DIR]
set out_dir [required_env OUT_DIR]
file mkdir $out_dir
open_report $out_dir/place.rpt

proc lap {step} {
  global lap_time
  set now [clock seconds]
  note [format "%-28s %5d s" $step [expr {$now - $lap_time}]]
  set lap_time $now
}
set lap_time $start_time

# Design
if {[env_or IN_DB ""] ne ""} {
  read_db $::env(IN_DB)
} else {
  read_platform_lefs $platform_dir
  read_def [required_env IN_DEF]
}
read_corner_libraries $platform_dir {ss ff}
read_sdc [required_env SDC]
set_wire_values $platform_dir
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
note "Placement of rxe"
note ""
lap "read"

# First placement, then the scan chains by location
set held_cells [get_lib_cells $place(design_repair_dont_use)]
set_dont_use $held_cells
keep_scan_flavour
global_placement -timing_driven -density $place(density)
lap "global placement"

# Revision tie cells beside their readers, then the spare clusters, before the chains take in the spare flops
spare_rows_init [spare_excluded_boxes]
set revision_placed [revision_place]
lassign [spare_create] spare_clusters spare_cells spare_area spare_flops
spare_record $out_dir/spares.txt
set spare_near [spare_near_counts]
lap "spares"
set chains [scan_stitch]
set chain_lengths [lmap chain $chains { llength $chain }]
set chain_file [open $out_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  puts $chain_file "chain $index [llength $chain] [join $chain { }]"
  incr index
}
close $chain_file
global_placement -incremental -density $place(density)
lap "scan stitch and update"

# Spare flops are kept from repair, as the other spares are, until the tree builder needs them free.
foreach inst [$block getInsts] {
  if {[spare_is $inst]} {
    $inst setDoNotTouch 1
  }
}

# Electrical repair
estimate_parasitics -placement
repair_design -max_utilization $place(max_utilization)
detailed_placement
lap "design repair"

# Timing repair at the slow corner
unset_dont_use $held_cells
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells $place(timing_repair_dont_use)]
keep_scan_flavour
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin) -max_utilization $place(max_utilization)
detailed_placement
check_placement
lap "timing repair"

# Supplies of the cells added by scan and repair
global_connect

# Timing by clock
proc end_clock {path} {
  set clock [$path target_clk]
  expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}

proc slack_by_clock {delay corner} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set clock [end_clock $path]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $found $clock]} {
      dict set found $clock [list $slack 0.0 0]
    }
    if {$slack < 0} {
      lassign [dict get $found $clock] worst total count
      dict set found $clock [list $worst [expr {$total + $slack}] [incr count]]
    }
  }
  return $found
}

proc note_paths {delay corner count} {
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    note [format "  %8.1f ps  %s -> %s (%s)" [expr {[$path slack] * 1e12}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [end_clock $path]]
  }
}

note ""
note "setup at ss           clock     WNS ps    TNS ps   failing ends"
dict for {clock figures} [slack_by_clock max ss] {
  lassign $figures worst total count
  note [format "                      %-8s %8.1f %9.1f   %d" $clock $worst $total $count]
}
note "worst setup paths at ss"
note_paths max ss 10
note ""
note "hold at ff, ideal clocks, for information"
dict for {clock figures} [slack_by_clock min ff] {
  lassign $figures worst total count
  note [format "                      %-8s %8.1f %9.1f   %d" $clock $worst $total $count]
}
note "worst hold paths at ff"
note_paths min ff 5
lap "timing report"

# Figures
set counts {}
set cell_area 0.0
set core_box [$block getCoreArea]
set core_area [expr {[to_microns [$core_box dx]] * [to_microns [$core_box dy]]}]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [$master getName] eq $tap_master || [spare_is $inst]} continue
  set cell_area [expr {$cell_area + $area}]
  set flavour LVT
  foreach name $threshold_flavours {
    if {[string match "*_ASAP7_75t$threshold_suffix($name)" [$master getName]]} {
      set flavour $name
    }
  }
  dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
note ""
note "cells               $cells, [format %.1f $cell_area] um2"
note "spares              $spare_cells in $spare_clusters clusters ($spare_flops flops), [format %.1f $spare_area] um2"
note "revision tie cells  $revision_placed"
foreach {unit near} $spare_near {
  note [format "%-20s%d within %.0f um of %s's registers" "spare clusters" $near $spare(control_pitch) $unit]
}
note "utilization         [format %.1f [expr {100 * $used_area / $core_area}]] % with the spares"
foreach flavour $threshold_flavours {
  set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
  note [format "%-20s%d, %.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}
note "scan chains         [join $chain_lengths { }]"

# Congestion from a global route
if {$place(congestion_estimate)} {
  set_global_routing_layer_adjustment $signal_layers 0.25
  file delete -force $out_dir/congestion.rpt
  global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt
  set edges 0
  set overflow 0
  if {[file exists $out_dir/congestion.rpt]} {
    set congestion_file [open $out_dir/congestion.rpt]
    foreach line [split [read $congestion_file] \n] {
      if {[regexp {congestion:([0-9]+)} $line -> excess]} {
        incr edges
        incr overflow $excess
      }
    }
    close $congestion_file
  }
  note "global route        $edges gcell edges over capacity, $overflow tracks in all"
  lap "global route estimate"
}

# Results
write_def $out_dir/rxe.def
write_db $out_dir/rxe.odb
write_verilog $out_dir/rxe.v
note "run time            [expr {[clock seconds] - $start_time}] s"
close_report
