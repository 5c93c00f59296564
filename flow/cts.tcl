# rxe clock tree stage and timing repair behind it
# Environment: IN_DB (placed database), SDC, PLATFORM_DIR, OUT_DIR, THREADS (default 4). Writes rxe.odb,
# rxe.def, scan_chains.txt and cts.rpt into OUT_DIR.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/figures.tcl
source $flow_dir/clocks.tcl
source $flow_dir/scan.tcl
source $flow_dir/hold_guards.tcl
source $flow_dir/spares.tcl

set start_time [clock seconds]
set lap_time $start_time
set_thread_count [env_or THREADS 4]
set platform_dir [required_env PLATFORM_DIR]
set out_dir [required_env OUT_DIR]
set sdc [required_env SDC]
file mkdir $out_dir
open_report $out_dir/cts.rpt

# Design
read_db [required_env IN_DB]
read_corner_libraries $platform_dir {ss ff}
read_sdc $sdc
set_wire_values $platform_dir
set_routing_layers -signal $signal_layers -clock $cts(trunk_layers)
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells $post_cts(dont_use)]
keep_scan_flavour
set block [ord::get_db_block]
note "Clock tree of rxe"
note ""
lap "read"

# Port buffers
# Sign-off wants a buffer between each switching input and its logic. Inputs that meet logic directly get
# one here, and the repairs keep the buffers of ports.
set_opt_config -keep_port_buffers 1
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set meets_logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set meets_logic 1
    }
  }
  if {$meets_logic} {
    insert_buffer -buffer_cell $cts(port_buffer) -net [$net getName] -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
}
note "port buffers added: $port_buffers"

# Output drivers at their ports
# The timing view's output arc covers the port's driver and the net beyond it, and models a long net there
# only roughly: with pl_ready's driver 70 um from its pin, flat timing read 19 ps later than the view. A
# driver further than the reach from its pin moves next to it when every other load of the port's net is
# within the reach of the pin too, and the port gets a buffer of its own at the pin otherwise.
set core [$block getCoreArea]
set reach [to_dbu $cts(port_driver_reach)]
set port_drivers 0
set port_outputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set driver ""
  set far_loads 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
      incr far_loads
    }
  }
  if {$driver eq "" || [$driver getPlacementStatus] ne "PLACED"} continue
  lassign [$driver getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} continue
  if {$far_loads} {
    # The port keeps its net and name, so that the netlist and the parasitics name the port's net alike. The
    # driver and the other loads move to a net of their own in front of the buffer.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(port_buffer)] port_out_buffer_$port_outputs]
    set inner_net [odb::dbNet_create $block port_out_net_$port_outputs]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
    set driver $buffer
    incr port_outputs
  } else {
    incr port_drivers
  }
  set master [$driver getMaster]
  $driver setLocation [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $pin_x))}] \
    [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $pin_y))}]
  $driver setPlacementStatus PLACED
}
global_connect
detailed_placement
note "output drivers moved to their ports: $port_drivers, output ports given a buffer at the pin: $port_outputs"

# Clock wires on upper layers, estimated by the extraction rules that the routed layout is read with
set_wire_rc -clock -layer $cts(wire_layer)
set_extraction_rules_file $platform_dir/$route(extraction_rules)

# Macro clock gates off the register tree
# Each macro takes its clock from a clock gate of its own, whose output drives that macro alone. The gates'
# clock pins leave the register tree and go onto the macro branch.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
set macro_gates {}
foreach inst [block_instances] {
  set gated_net [[$inst findITerm $cts(macro_clock_pin)] getNet]
  set gate ""
  if {$gated_net ne "NULL"} {
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq "" || ![string match $cts(macro_gate_pattern) [[$gate getMaster] getName]] ||
      [llength [$gated_net getITerms]] != 2} {
    error "[$inst getName] is not clocked through a clock gate of its own"
  }
  set iterm [$gate findITerm $cts(gate_clock_pin)]
  if {[$iterm getNet] ne $clock_net} {
    error "the clock gate [$gate getName] of [$inst getName] is not clocked by clk"
  }
  $iterm disconnect
  lappend macro_clock_pins $iterm
  lappend macro_gates $gate [$inst findITerm $cts(macro_clock_pin)]
}
note "macro clock gates moved onto the macro branch: [llength $macro_clock_pins]"

# Macro clock gates sized and put at their macros
# A macro gate drives the macro's clock pin alone, 25 fF. The synthesized size took about 113 ps from CLK to
# GCLK at SS for that load, and placement left some gates up to 43 um from the pin, by their enable logic.
# Each gate takes the size for that load and stands at the pin, so that the macro branch is short and the
# register tree need wait only for what is left of the gate's delay.
set gate_master [[ord::get_db] findMaster $cts(macro_gate_cell)]
if {$gate_master eq "NULL"} {
  error "no master $cts(macro_gate_cell) for the macro clock gates"
}
set moved_gates {}
foreach {gate pin} $macro_gates {
  $gate swapMaster $gate_master
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "no shape of [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  set x [expr {max([$core xMin], min([$core xMax] - [$gate_master getWidth], $pin_x - [$gate_master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$gate_master getHeight], $pin_y - [$gate_master getHeight] / 2))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend moved_gates $gate $pin
}
detailed_placement
set gate_distances {}
foreach {gate pin} $moved_gates {
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$gate getLocation] x y
  lappend gate_distances [to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  $gate setPlacementStatus FIRM
}
note [format "macro clock gates   %d of %s, %.1f to %.1f um from their macro's clock pin" [llength $gate_distances] \
  $cts(macro_gate_cell) [tcl::mathfunc::min {*}$gate_distances] [tcl::mathfunc::max {*}$gate_distances]]

# Register-tree clock gates split by location and put at their flops
# A gate's subtree spreads as widely as its flops: a loader queue slot's 264 flops lie over up to 254 um,
# a thread context's 117 over up to 181 um, and the skew inside such a subtree was up to 28 ps after routing,
# while a window gate's nine flops within 10 um spread 0.2 ps. A gate whose flops span more than the
# reach is copied, one copy for each part of its flops that lies within the reach, halved along the longer
# side until it does. Every copy takes the gate's clock, enable and test enable, and stands at the centre
# of its part, as does every gate whose flops lie within the reach already.
proc gate_parts {iterms reach least} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $reach || [llength $iterms] < 2 * $least} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $iterms { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]]
  set half [expr {[llength $sorted] / 2}]
  concat [gate_parts [lmap item [lrange $sorted 0 [expr {$half - 1}]] { lindex $item 1 }] $reach $least] \
    [gate_parts [lmap item [lrange $sorted $half end] { lindex $item 1 }] $reach $least]
}

proc place_at_centre {inst iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

set reach [to_dbu $cts(gate_reach)]
set split_gates 0
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match $cts(macro_gate_pattern) [[$gate getMaster] getName]]} continue
  set gclk [[$gate findITerm $cts(gate_output_pin)] getNet]
  if {$gclk eq "NULL" || [$gate findITerm $cts(gate_clock_pin)] in $macro_clock_pins} continue
  set sinks [lmap iterm [$gclk getITerms] { if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} { set iterm } else continue }]
  if {![llength $sinks]} continue
  set split 0
  foreach pattern $cts(gate_split) {
    if {[string match $pattern [plain_name [$gate getName]]]} {
      set split 1
    }
  }
  set parts [expr {$split && $reach > 0 ? [gate_parts $sinks $reach $cts(gate_part_least)] : [list $sinks]}]
  place_at_centre $gate [lindex $parts 0]
  if {[llength $parts] == 1} continue
  incr split_gates
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$index]
    foreach pin [list $cts(gate_clock_pin) $cts(gate_enable_pin) $cts(gate_test_pin)] {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gclk getName]_part$index]
    $net setSigType CLOCK
    [$copy findITerm $cts(gate_output_pin)] connect $net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $copy $part
    incr gate_copies
  }
}
global_connect
detailed_placement
note "register-tree gates at the centre of their flops; $split_gates split into parts within $cts(gate_reach) um, $gate_copies copies added"

# Register trees
# The tree builder refuses dont_touch sinks, so the spare flops are free until the chains are stitched again.
foreach inst [$block getInsts] {
  if {[spare_is $inst] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
  }
}
set tree_options {}
if {$cts(buffer_distance) > 0} {
  lappend tree_options -distance_between_buffers $cts(buffer_distance)
}
if {$cts(leaf_diameter) > 0} {
  lappend tree_options -sink_clustering_max_diameter $cts(leaf_diameter)
}
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -max_skew $cts(max_skew) \
  -may_skew 0 -useful_skew 0 -max_sink_slew $cts(max_sink_slew) -apply_ndr none {*}$tree_options
lap "register trees"

# Macro branch from the clock port
# A buffer at the port drives one buffer for each pipe's macro gates, which stands at the centre of their
# clock pins and drives them alone. The tree builder, given those ten pins, made five levels of buffers
# for them, 202 ps at SS to the latest gate; two levels are all that ten pins in two groups need.
set core_top [to_microns [[$block getCoreArea] yMax]]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster $cts(macro_root_buffer)] u_macro_clock_root]
$branch_root setLocation [$port_box xMin] [to_dbu [expr {$core_top - 2.0}]]
$branch_root setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block clk_macro]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $clock_net
[$branch_root findITerm Y] connect $branch_net
set branch_groups {}
foreach iterm $macro_clock_pins {
  dict lappend branch_groups [lindex [split [plain_name [[$iterm getInst] getName]] .] 0] $iterm
}
set branch_buffer_master [[ord::get_db] findMaster $cts(macro_group_buffer)]
foreach group [lsort [dict keys $branch_groups]] {
  set sum_x 0
  set sum_y 0
  set gate_pins [dict get $branch_groups $group]
  foreach iterm $gate_pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $branch_buffer_master u_macro_clock_$group]
  $buffer setLocation [expr {$sum_x / [llength $gate_pins]}] [expr {$sum_y / [llength $gate_pins]}]
  $buffer setPlacementStatus PLACED
  set group_net [odb::dbNet_create $block clk_macro_$group]
  $group_net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $group_net
  foreach iterm $gate_pins {
    $iterm connect $group_net
  }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach inst [block_instances] {
  set time [clock_pin_arrival [get_pins [$inst getName]/$cts(macro_clock_pin)] clk ss]
  note [format "macro clock at SS   %-40s %.1f ps" [plain_name [$inst getName]] $time]
}
lap "macro branch"

# Register tree held back behind buffers until the macros lead it by enough at the fast corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_root_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $branch_root} {
    lappend tree_root_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
set delay_stages 0
while {[macro_lead clk ff] < $cts(macro_lead_aim)} {
  if {$delay_stages == $cts(register_delay_stages_max)} {
    error "the macros lead the registers of clk by under $cts(macro_lead_aim) ps after $delay_stages delay stages"
  }
  insert_buffer -buffer_cell $cts(register_delay_buffer) -load_pins $tree_root_pins \
    -buffer_name clock_delay_$delay_stages -net_name clock_delay_$delay_stages
  incr delay_stages
  # The stages stand at the clock port, so that the port's own wire stays short and the long wire to the tree
  # comes after them, inside the block. The timing views carry the port's wire; a level above that reads the
  # block's parasitics under its instance leaves it out.
  foreach inst [$block getInsts] {
    if {[string match clock_delay_* [$inst getName]]} {
      $inst setLocation [$port_box xMin] [to_dbu [expr {$core_top - 2.0}]]
      $inst setPlacementStatus PLACED
    }
  }
  estimate_parasitics -placement
}
detailed_placement
note "register tree delay stages: $delay_stages"
lap "register tree delay"

# Tree as built
note ""
note "clock arrival after the tree, before repair"
note_clock_figures {clk reg_clk} {ss ff}
lap "tree figures"

# Constraints against the built tree
# Port budgets count from the mean clock arrival at the registers, so the SDC is read again now.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains stitched again along the built tree, by the clock arrival at the fast corner
set arrivals {}
foreach inst [$block getInsts] {
  if {![scan_is_scan_flop $inst]} continue
  set clock [scan_clock_port $inst]
  set time [clock_pin_arrival [get_pins "[$inst getName]/CLK"] $clock ff]
  if {$time eq ""} {
    error "no arrival of $clock at [plain_name [$inst getName]]"
  }
  dict set arrivals [$inst getName] $time
}
lassign [scan_restitch $arrivals] chains removed shared
set chain_file [open $out_dir/scan_chains.txt w]
set index 0
set links 0
foreach chain $chains {
  puts $chain_file "chain $index [llength $chain] [join $chain { }]"
  incr links [expr {[llength $chain] - 1}]
  incr index
}
close $chain_file
note "scan chains stitched again along the tree: [join [lmap chain $chains { llength $chain }] { }]"
note "                    $shared of $links stitches within one clock net, $removed buffers of the old stitches removed"
estimate_parasitics -placement
set sized [scan_size_launchers $route(hold_margin) $scan(size_reach)]

# Spare flops are leaves of the tree now, and stay out of every repair from here on.
foreach inst [$block getInsts] {
  if {[spare_is $inst]} {
    $inst setDoNotTouch 1
  }
}
note "                    $sized launching flops sized up for stitches within $scan(size_reach) ps of $route(hold_margin) ps hold"
estimate_parasitics -placement
lap "scan stitch"

# Electrical and setup repair at the slow corner
repair_design -max_utilization $post_cts(max_utilization)
repair_timing -setup -setup_margin $post_cts(setup_margin) -max_utilization $post_cts(max_utilization)
detailed_placement
estimate_parasitics -placement
lap "setup repair"

# Hold repair at both corners
# The register port clock's 300 ps of hold uncertainty is set aside while plain buffers mend the other
# clock. The SDC then restores it, and the delay cells are freed for what is left. Only the ends under the
# margin get buffers, as the repair otherwise pads ends that meet it too.
set copies [separate_crossings $post_cts(crossing_clocks)]
note "crossing copies     $copies gates copied for crossing loads"
set guarded [guard_port_buffers $post_cts(port_setup_reserve)]
note "port buffers kept   [llength [lindex $guarded 0]] with under $post_cts(port_setup_reserve) ps of setup slack"
set crossing_ends [guard_crossing_ends $post_cts(crossing_end_clocks)]
note "crossing ends kept  [llength $crossing_ends] nets"
set names [instance_names]
set_clock_uncertainty -hold 0 [get_clocks $post_cts(delay_cell_clock)]
repair_timing -hold -hold_margin $post_cts(hold_margin) -max_utilization $post_cts(max_utilization) \
  -max_buffer_percent $post_cts(max_buffer_percent) -hold_missed_only
lassign [added_buffers $names] plain_hold_buffers plain_hold_buffers_at_macros
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells $post_cts(hold_cells)]
repair_timing -hold -hold_margin $post_cts(hold_margin) -max_utilization $post_cts(max_utilization) \
  -max_buffer_percent $post_cts(max_buffer_percent) -hold_missed_only
set revision_pins [revision_hold_repair -placement -hold_margin $post_cts(hold_margin) \
  -max_utilization $post_cts(max_utilization) -max_buffer_percent $post_cts(max_buffer_percent) -hold_missed_only]
set_dont_use [get_lib_cells $post_cts(hold_cells)]
release_port_buffers $guarded
release_crossing_ends $crossing_ends
detailed_placement
check_placement
lassign [added_buffers $names] hold_buffers hold_buffers_at_macros
foreach {from to} $post_cts(crossing_end_clocks) {
  lassign [crossing_hold_cells $from $to] paths worst
  note [format "crossing $from to $to: %d paths through hold cells, at most %.1f ps in them" $paths $worst]
}
lap "hold repair"

# Supplies of the new cells
global_connect

# Figures
estimate_parasitics -placement
note ""
note "hold buffers        $hold_buffers, $hold_buffers_at_macros of them at macro inputs"
note "                    [expr {$hold_buffers - $plain_hold_buffers}] for $post_cts(delay_cell_clock), which may be delay cells"
note_timing
note ""
note "clock arrival after repair"
note_clock_figures {clk reg_clk} {ss ff}
note_cells
lap "figures"

# Results
write_db $out_dir/rxe.odb
write_def $out_dir/rxe.def
note "run time            [expr {[clock seconds] - $start_time}] s"
close_report
