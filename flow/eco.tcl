# rxe ECO stage on the routed database
# Environment: IN_DB (routed database), SDC, PLATFORM_DIR, OUT_DIR, THREADS (default 4). Writes rxe.odb,
# rxe.def, eco.rpt and drc_check.rpt into OUT_DIR.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/figures.tcl
source $flow_dir/clocks.tcl
source $flow_dir/hold_guards.tcl

set start_time [clock seconds]
set lap_time $start_time
set_thread_count [env_or THREADS 4]
set platform_dir [required_env PLATFORM_DIR]
set out_dir [required_env OUT_DIR]
file mkdir $out_dir
open_report $out_dir/eco.rpt

# Design, timed against the built tree
read_db [required_env IN_DB]
read_corner_libraries $platform_dir {ss ff}
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]
set_wire_values $platform_dir
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $signal_layers -clock $cts(trunk_layers)
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells $post_cts(dont_use)]
keep_scan_flavour
set block [ord::get_db_block]
define_process_corner -ext_model_index $final(rcx_model,ss) ss
note "ECO of rxe on the routed database"
lap "read"

# Extracted parasitics
# The platform's extraction rules hold a single model. Its parasitics are read into each corner's scene.
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::platform_dir/$::route(extraction_rules)
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc worst_slack {delay} {
  set worst 1e9
  foreach scene {ss ff} {
    foreach path [find_timing_paths -path_delay $delay -corner $scene -group_path_count 1 -sort_by_slack] {
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
  }
  return $worst
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::tap_master} continue
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# One round: repair, legalize the changed cells, route their nets again
# Setup goes first, so that hold buffers do not land on paths that resizing still shortens. Hold is mended
# at both corners, with delay cells allowed. Cells that the repair left alone are locked through
# legalization, so that their wires stay valid.
# Clock balance on the extracted wires
# Routing moves the registers' clock arrival unevenly from leaf to leaf, and a few subtrees set the routed
# skew: on run A of the clock tree record the loader's first queue slot arrived 21 ps after the mean at SS.
# One move at a time, a clock cell on the path to the latest register of either corner takes the next larger
# size of its kind, or one on the path to the earliest the next smaller, from the leaf driver up to the
# tree's root buffer. A move stays if it lowers the larger of the two corners' skews plus half the smaller
# without raising the larger, and the balance ends when no such move is left. It resizes only, so the
# clock power stays about as it was. The first eco(clock_rounds) rounds balance, each on the wires as the
# round before routed them.
proc clock_path_cells {inst} {
  set found {}
  while {$inst ne ""} {
    set name [$inst getName]
    if {[string match $::eco(clock_stop) $name] || $name in $::eco(clock_stop_cells)} break
    lappend found $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm $::cts(gate_clock_pin)]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set up ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set up [$iterm getInst]
      }
    }
    set inst $up
  }
  return $found
}

proc clock_leaf_driver {pin} {
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver of the clock pin [get_full_name $pin]"
}

# Least and latest arrival at the registers, with their pins, by corner
proc clock_extremes {pins clock} {
  set result {}
  foreach scene {ss ff} {
    set least 1e9
    set latest -1e9
    foreach pin $pins {
      set time [clock_pin_arrival $pin $clock $scene]
      if {$time eq ""} {
        error "no arrival of $clock at [get_full_name $pin]"
      }
      if {$time < $least} {
        set least $time
        set least_pin $pin
      }
      if {$time > $latest} {
        set latest $time
        set latest_pin $pin
      }
    }
    dict set result $scene [list [expr {$latest - $least}] $least_pin $latest_pin]
  }
  return $result
}

proc clock_score {extremes} {
  set ss [lindex [dict get $extremes ss] 0]
  set ff [lindex [dict get $extremes ff] 0]
  list [expr {max($ss, $ff) + 0.5 * min($ss, $ff)}] [expr {max($ss, $ff)}]
}

proc next_clock_size {master step} {
  foreach family $::eco(clock_sizes) {
    set index [lsearch -exact $family $master]
    if {$index < 0} continue
    return [lindex $family [expr {$index + $step}]]
  }
  return ""
}

proc clock_balance {clock} {
  set db [ord::get_db]
  set pins [register_clock_pins $clock]
  set extremes [clock_extremes $pins $clock]
  lassign [clock_score $extremes] score worst
  note [format "clock balance       skew of %s before: %.1f ps at SS, %.1f ps at FF" $clock \
    [lindex [dict get $extremes ss] 0] [lindex [dict get $extremes ff] 0]]
  set tried {}
  set moves 0
  while {$moves < $::eco(clock_moves)} {
    set candidates {}
    foreach scene {ss ff} {
      lassign [dict get $extremes $scene] skew least_pin latest_pin
      foreach inst [clock_path_cells [clock_leaf_driver $latest_pin]] {
        lappend candidates $inst 1
      }
      foreach inst [clock_path_cells [clock_leaf_driver $least_pin]] {
        lappend candidates $inst -1
      }
    }
    set moved 0
    foreach {inst step} $candidates {
      set key [list [$inst getName] [[$inst getMaster] getName] $step]
      if {$key in $tried} continue
      lappend tried $key
      set master [[$inst getMaster] getName]
      set next [next_clock_size $master $step]
      if {$next eq ""} continue
      $inst swapMaster [$db findMaster $next]
      set new_extremes [clock_extremes $pins $clock]
      lassign [clock_score $new_extremes] new_score new_worst
      if {$new_score < $score - 0.05 && $new_worst <= $worst + 0.01} {
        set extremes $new_extremes
        set score $new_score
        set worst $new_worst
        incr moves
        set moved 1
        note [format "  move %-3d          %s %s to %s: %.1f ps at SS, %.1f ps at FF" $moves [plain_name [$inst getName]] \
          $master $next [lindex [dict get $extremes ss] 0] [lindex [dict get $extremes ff] 0]]
        break
      }
      $inst swapMaster [$db findMaster $master]
    }
    if {!$moved} break
  }
  note [format "clock balance       %d clock cells resized; skew %.1f ps at SS, %.1f ps at FF on the wires as routed" \
    $moves [lindex [dict get $extremes ss] 0] [lindex [dict get $extremes ff] 0]]
  return $moves
}

proc eco_round {round {balance 0}} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  if {$balance} {
    clock_balance clk
  }
  repair_design -max_utilization $::post_cts(max_utilization)
  repair_timing -setup -setup_margin $::eco(setup_margin) -max_utilization $::post_cts(max_utilization)
  set guarded [guard_port_buffers $::post_cts(port_setup_reserve)]
  set crossing_ends [guard_crossing_ends $::post_cts(crossing_end_clocks)]
  unset_dont_use [get_lib_cells $::post_cts(hold_cells)]
  repair_timing -hold -hold_margin $::eco(hold_target) \
    -max_utilization $::post_cts(max_utilization) -max_buffer_percent $::post_cts(max_buffer_percent) -hold_missed_only
  set_dont_use [get_lib_cells $::post_cts(hold_cells)]
  release_port_buffers $guarded
  release_crossing_ends $crossing_ends

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} continue
    if {[dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set added 0
  set resized 0
  set moved 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
      lassign [dict get $placed $name] master x y
      if {[list $master $x $y] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
      if {$master ne [[$inst getMaster] getName]} {
        incr resized
      } else {
        incr moved
      }
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  set removed 0
  dict for {name -} $placed {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::out_dir/congestion_$round.rpt
  note [format "round %d              %d added, %d resized, %d moved, %d removed, %d nets routed again" \
    $round $added $resized $moved $removed [dict size $touched]]

  detailed_route -output_drc $::out_dir/drc_$round.rpt -verbose 1 -droute_time_limit $::route(time_limit)
}

# Rounds until the margins are met
# The stage reads hold a few ps higher than sign-off does, so a round is due until its own reading
# reaches the margin and that allowance.
set eco(hold_target) [expr {$eco(hold_margin) + $eco(hold_allowance)}]
read_extracted $out_dir/routed.spef
note ""
note "timing on the routed database"
note_timing 3
note ""
set area_before [cell_area]
set instances_before [llength [$block getInsts]]
lap "extraction"

set rounds 0
while {$rounds < $eco(rounds)} {
  set hold [worst_slack min]
  set setup [worst_slack max]
  note [format "before round %d       hold %.1f ps, setup %.1f ps" [expr {$rounds + 1}] $hold $setup]
  if {$rounds >= $eco(clock_rounds) && $hold >= $eco(hold_target) && $setup >= 0} break
  incr rounds
  eco_round $rounds [expr {$rounds <= $eco(clock_rounds)}]
  read_extracted $out_dir/eco_$rounds.spef
  lap "round $rounds"
}
set hold [worst_slack min]
set setup [worst_slack max]
note [format "after %d rounds       hold %.1f ps, setup %.1f ps" $rounds $hold $setup]

# Rule check of the whole layout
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
note "router violations   $violations"
note "wiring faults       $wiring_faults"

# Results
write_db $out_dir/rxe.odb
write_def $out_dir/rxe.def

# Cost and timing after the ECO
set area_after [cell_area]
note [format "cells               %+d, %+.1f um2 (%.1f um2 before, %.1f um2 after)" \
  [expr {[llength [$block getInsts]] - $instances_before}] [expr {$area_after - $area_before}] $area_before $area_after]
note ""
note "timing after the ECO"
note_timing 3
note ""
note_clock_figures {clk reg_clk} {ss ff}
note_cells
lap "figures"
note "run time            [expr {[clock seconds] - $start_time}] s"
close_report
if {$violations > 0 || $wiring_faults > 0} {
  error "$violations router violations and $wiring_faults wiring faults, see $out_dir/drc_check.rpt"
}
if {$hold < $eco(hold_margin) || $setup < 0} {
  error [format "after %d rounds hold is %.1f ps against a margin of %.1f ps, and setup %.1f ps" \
    $rounds $hold $eco(hold_margin) $setup]
}
