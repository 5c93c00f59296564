# Reset-length ECO on the released layout: reg_ack takes the request flop as a second condition
# Environment: IN_DB (the release's final database), SPEF_SS and SPEF_FF (its parasitics), SDC, PLATFORM_DIR,
# OUT_DIR, THREADS (default 4). Run from the project's root. Writes rxe.odb, rxe.def, eco.rpt, changes.txt and
# drc_check.rpt into OUT_DIR.

set flow_dir [file normalize flow]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/figures.tcl
source $flow_dir/clocks.tcl

set start_time [clock seconds]
set lap_time $start_time
set_thread_count [env_or THREADS 4]
set platform_dir [required_env PLATFORM_DIR]
set out_dir [required_env OUT_DIR]
file mkdir $out_dir
open_report $out_dir/eco.rpt

# Design and its extracted parasitics
read_db [required_env IN_DB]
read_corner_libraries $platform_dir {ss ff}
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]
set_wire_values $platform_dir
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $signal_layers -clock $cts(trunk_layers)
read_spef -corner ss [required_env SPEF_SS]
read_spef -corner ff [required_env SPEF_FF]
set block [ord::get_db_block]
note "Reset-length ECO of rxe on the released layout"
note ""
note_timing 3
note ""
lap "read"

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Queries
proc only_instance {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "instance [$inst getName] has no output"
}

proc is_delay_cell {inst} {
  return [string match HB*_ASAP7_75t_* [[$inst getMaster] getName]]
}

# New cells
# A new cell takes the place of the nearest fill cell that is wide enough, in the same threshold flavour,
# so that no placed cell moves. The rest of that gap is filled again at the end.
set fill_removed {}
set cells_added {}

proc new_cell {name cell_type near {flavours {_L _R}}} {
  lassign $near near_x near_y
  set best ""
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    if {![string match FILLER_* [$inst getName]]} continue
    set flavour [regsub {.*_ASAP7_75t} [[$inst getMaster] getName] {}]
    if {$flavour ni $flavours} continue
    set master [[ord::get_db] findMaster ${cell_type}_ASAP7_75t$flavour]
    if {[[$inst getMaster] getWidth] < [$master getWidth]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
      set best_master $master
    }
  }
  if {$best eq ""} {
    error "no fill cell can take $cell_type"
  }
  lassign [$best getLocation] x y
  set orient [$best getOrient]
  lappend ::fill_removed [$best getName]
  odb::dbInst_destroy $best

  set inst [odb::dbInst_create $::block $best_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::cells_added $name
  note [format "new cell            %s %s at (%.3f, %.3f) um, %.2f um from its load" $name [$best_master getName] \
    [to_microns $x] [to_microns $y] [to_microns $best_distance]]
  return $inst
}

proc location_of {iterm} {
  return [[$iterm getInst] getLocation]
}

# Acknowledge flop and request flop
set ack [only_instance {u_reg_port.reg_ack$*}]
set request [only_instance {u_reg_port.request$*}]
note "acknowledge flop    [$ack getName]"
note "request flop        [$request getName]"

# Head of the delay line in front of reg_ack
# Hold repair put delay cells between the next-state logic and the flop's D pin, against the 300 ps of
# reg_clk's hold uncertainty. The new gate goes in front of them, so that the request flop's new path to D
# passes the same delay cells.
set head [$ack findITerm D]
set delay_cells 0
while {1} {
  set inst [[driver_of [$head getNet]] getInst]
  if {![is_delay_cell $inst]} break
  set head [$inst findITerm A]
  incr delay_cells
}
set logic_net [$head getNet]
note "delay line          $delay_cells cells, from [[$head getInst] getName] back to net [$logic_net getName]"

# Request in true polarity
# The scan flop has only QN. The inverter that synthesis put on it is taken where there is one.
global_route -start_incremental
set request_qn [[$request findITerm QN] getNet]
set request_net ""
foreach iterm [$request_qn getITerms] {
  set load [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV*_ASAP7_75t_* [[$load getMaster] getName]]} {
    set request_net [[output_of $load] getNet]
    break
  }
}
if {$request_net eq ""} {
  set inverter [new_cell eco_request_inverter INVx1 [$request getLocation]]
  set request_net [odb::dbNet_create $block eco_request]
  [$inverter findITerm A] connect $request_qn
  [$inverter findITerm Y] connect $request_net
}
note "request net         [$request_net getName]"

# Acknowledge gate
# The old next state of reg_ack, ANDed with the request flop: a finish without the request, which only an
# abandoned access gives, no longer sets the acknowledge.
set gate [new_cell eco_ack_gate AND2x2 [location_of $head]]
set gate_net [odb::dbNet_create $block eco_ack_next]
$head disconnect
[$gate findITerm A] connect $logic_net
[$gate findITerm B] connect $request_net
[$gate findITerm Y] connect $gate_net
$head connect $gate_net
global_connect

# Hold on the new path
# The request's new path to D must keep the hold margin at both corners. Delay cells go on the gate's
# request input only, one at a time, until the stage's reading has the margin and its allowance.
set hold_target [expr {$eco(hold_margin) + $eco(hold_allowance)}]
proc endpoint_slack {pin delay} {
  set worst 1e9
  foreach scene {ss ff} {
    foreach path [find_timing_paths -to $pin -path_delay $delay -corner $scene -group_path_count 1] {
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
  }
  return $worst
}
set ack_d [get_pins -of_objects [get_cells [$ack getName]] -filter "name == D"]
set gate_b [get_pins -of_objects [get_cells eco_ack_gate] -filter "name == B"]
set hold_cells_added 0
while {1} {
  set hold [endpoint_slack $ack_d min]
  note [format "hold at D           %.1f ps through the gate, %d delay cells added" $hold $hold_cells_added]
  if {$hold >= $hold_target} break
  if {$hold_cells_added >= 8} {
    error "hold at [$ack getName] stays at $hold ps after 8 delay cells"
  }
  incr hold_cells_added
  set input [$gate findITerm B]
  set net [$input getNet]
  set delay [new_cell eco_hold_$hold_cells_added HB4xp67 [location_of $input] _R]
  set delayed [odb::dbNet_create $block eco_request_delayed_$hold_cells_added]
  $input disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  $input connect $delayed
  global_connect
}
lap "netlist change"

# Fill and routes
# Fill goes back into what the new cells left of the fill cells that they replaced. The nets whose pins
# changed lose their wires and are routed again.
set fill_masters {}
foreach flavour $threshold_flavours {
  foreach cell $final(fill_cells) {
    lappend fill_masters ${cell}_ASAP7_75t$threshold_suffix($flavour)
  }
}
filler_placement -prefix ECO_FILLER_ $fill_masters
check_placement

set rerouted {}
foreach name $cells_added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
foreach net [dict values $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/drc.rpt -verbose 1 -droute_time_limit $route(time_limit)
lap "routes"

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
note "router violations   $violations"

# Results
write_db $out_dir/rxe.odb
write_def $out_dir/rxe.def

# Changes against the start
set added 0
set removed 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
dict for {name -} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set changes [open $out_dir/changes.txt w]
puts $changes "# Cells and nets that the reset-length ECO added, removed or routed again (written by eco.tcl)"
foreach name $cells_added {
  puts $changes "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $fill_removed {
  puts $changes "removed $name"
}
foreach name [lsort [dict keys $rerouted]] {
  puts $changes "rerouted $name"
}
close $changes
note ""
note "cells added         $added ([llength $cells_added] logic, [expr {$added - [llength $cells_added]}] fill)"
note "cells removed       $removed (fill cells taken by the new cells)"
note "cells resized       $resized"
note "cells moved         $moved"
note "nets routed again   [dict size $rerouted]"

# Timing on extracted wires
define_process_corner -ext_model_index $final(rcx_model,ss) ss
extract_parasitics -ext_model_file $platform_dir/$route(extraction_rules)
write_spef $out_dir/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/eco.spef
}
set hold [endpoint_slack $ack_d min]
set setup [endpoint_slack $ack_d max]
note ""
note [format "reg_ack D           hold %.1f ps, setup %.1f ps" $hold $setup]
note ""
note "timing after the ECO"
note_timing 3
lap "figures"
note "run time            [expr {[clock seconds] - $start_time}] s"
close_report
if {$violations > 0} {
  error "$violations router violations, see $out_dir/drc_check.rpt"
}
if {$hold < $eco(hold_margin) || $setup < $eco(setup_margin)} {
  error [format "reg_ack has %.1f ps of hold against a margin of %.1f ps, and %.1f ps of setup" \
    $hold $eco(hold_margin) $setup]
}
if {$moved > 0 || $resized > 0} {
  error "$moved start cells moved and $resized resized"
}
