# rxe floorplan stage
# Environment: NETLIST (synthesized Verilog), PLATFORM_DIR (run-time platform copy), OUT_DIR (stage folder),
# THREADS (default 4). Writes rxe.def, rxe.odb and floorplan.rpt into OUT_DIR.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

set start_time [clock seconds]
set_thread_count [env_or THREADS 4]
set platform_dir [required_env PLATFORM_DIR]
set out_dir [required_env OUT_DIR]
file mkdir $out_dir
open_report $out_dir/floorplan.rpt

# Design
read_platform_lefs $platform_dir
read_corner_libraries $platform_dir ss
read_verilog [required_env NETLIST]
link_design rxe
set block [ord::get_db_block]
set db [ord::get_db]

# Cell area by region
# Synthesis names only registers and clock gates by their hierarchy, so those alone divide the width.
set macro_area 0.0
set cell_area 0.0
set cell_count 0
array set region_area {west 0.0 pipe 0.0 middle 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set path [split [plain_name [$inst getName]] .]
  if {[llength $path] < 2} continue
  set unit [lindex $path 0]
  if {$unit in $floorplan(west_units)} {
    set region west
  } elseif {$unit in $floorplan(pipe_units)} {
    set region pipe
  } else {
    set region middle
  }
  set region_area($region) [expr {$region_area($region) + $area}]
}
set scan_growth [scan_area_growth]
set sized_area [expr {$cell_area + $scan_growth}]

# Macro sizes
set payload_master [$db findMaster fakeram_256x128]
set memory_master [$db findMaster fakeram_256x64]
set payload_width [to_microns [$payload_master getWidth]]
set payload_height [to_microns [$payload_master getHeight]]
set memory_width [to_microns [$memory_master getWidth]]
set memory_height [to_microns [$memory_master getHeight]]
set column_height [expr {max($payload_height, 2 * $memory_height + $floorplan(stack_gap))}]

# Core height from the tallest macro column, its halo and the north strip
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [to_microns [$site getHeight]]
set site_width [to_microns [$site getWidth]]
set core_rows [expr {int(ceil(($column_height + $floorplan(halo) + $floorplan(north_strip)) / $row_height - 1e-6))}]
set core_height [expr {$core_rows * $row_height}]

# Core width
# The width that the utilization asks for is reported, but the core keeps the width frozen with the RTL.
# Taps alternate between rows, one every two tap distances in a row, with one at each end.
set tap_area [master_area [$db findMaster $tap_master]]
set step [expr {8 * $site_width}]
set tap_estimate 0.0
for {set round 0} {$round < 3} {incr round} {
  set sized_width [expr {($sized_area + $tap_estimate + $macro_area) / $floorplan(utilization) / $core_height}]
  set sized_width [expr {round($sized_width / $step) * $step}]
  set tap_estimate [expr {$core_rows * (ceil($sized_width / (2.0 * $floorplan(tap_distance))) + 2) * $tap_area}]
}
set core_width $floorplan(core_width)
if {abs($core_width / $step - round($core_width / $step)) > 1e-6} {
  error "frozen core width $core_width um is not a whole number of $step um steps"
}
set ratio [expr {$core_width / $core_height}]
if {$ratio < $floorplan(ratio_min) || $ratio > $floorplan(ratio_max)} {
  note "FAIL floorplan: core ratio [format %.2f $ratio] for ${core_width} x ${core_height} um is outside $floorplan(ratio_min) to $floorplan(ratio_max)"
  close_report
  exit 1
}

# Outline
set margin $floorplan(margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set core_box [$block getCoreArea]
set core_lx [to_microns [$core_box xMin]]
set core_ly [to_microns [$core_box yMin]]
set core_ux [to_microns [$core_box xMax]]

# Column widths, west to east
# A pipe's share of the free width follows its cell area. An open channel keeps rows of the least tapped
# width inside both halos. Row pieces of 14.14 um were still dropped by the tap insertion, so a channel
# gets a micron to spare.
set least_gap [expr {ceil(($floorplan(min_channel) + 2 * $floorplan(halo) + 1.0) / $site_width) * $site_width}]
set fixed_width [expr {$floorplan(west_strip) + 2 * (2 * $memory_width + 2 * $payload_width + $floorplan(back_gap))}]
set free_width [expr {$core_width - $fixed_width}]
set pipe_area [expr {$region_area(pipe) / 2}]
set pipe_width [expr {$free_width * $pipe_area / (2 * $pipe_area + $region_area(middle))}]
set channel_width [expr {round($floorplan(channel_share) * $pipe_width / $site_width) * $site_width}]
set channel_width [expr {max($least_gap, $channel_width)}]
set logic_width [expr {round(($pipe_width - $channel_width) / $site_width) * $site_width}]
set logic_width [expr {max($least_gap, $logic_width)}]
set middle_width [expr {$free_width - 2 * ($logic_width + $channel_width)}]
if {$middle_width < $least_gap} {
  note "FAIL floorplan: the middle column is [format %.2f $middle_width] um wide, under $least_gap um"
  close_report
  exit 1
}

# Macros
proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != [to_dbu $x] || [$box yMin] != [to_dbu $y]} {
    error "macro [$inst getName] landed at [$box xMin] [$box yMin], not at $x $y"
  }
}

# Pipe 0 faces east from its bytecode column and pipe 1 is its mirror image, ending flush with the east edge.
# R0 keeps the pins on the west edge of a macro and MY turns them east.
set upper_y [expr {$core_ly + $memory_height + $floorplan(stack_gap)}]
set x [expr {$core_lx + $floorplan(west_strip)}]
place_fixed [find_macro 0 bytecode0] $x $core_ly MY
place_fixed [find_macro 0 bytecode1] $x $upper_y MY
set x [expr {$x + $memory_width + $logic_width}]
place_fixed [find_macro 0 stack] $x $core_ly R0
set stack_x(0) $x
set x [expr {$x + $memory_width + $floorplan(back_gap)}]
place_fixed [find_macro 0 payload_lo] $x $core_ly MY
set x [expr {$x + $payload_width + $channel_width}]
place_fixed [find_macro 0 payload_hi] $x $core_ly R0
set x [expr {$x + $payload_width + $middle_width}]
place_fixed [find_macro 1 payload_hi] $x $core_ly MY
set x [expr {$x + $payload_width + $channel_width}]
place_fixed [find_macro 1 payload_lo] $x $core_ly R0
set x [expr {$x + $payload_width + $floorplan(back_gap)}]
place_fixed [find_macro 1 stack] $x $core_ly MY
set stack_x(1) $x
set x [expr {$x + $memory_width + $logic_width}]
place_fixed [find_macro 1 bytecode0] $x $core_ly R0
place_fixed [find_macro 1 bytecode1] $x $upper_y R0
if {abs($x + $memory_width - $core_ux) > 0.001} {
  error "pipe 1 bytecode column ends at [expr {$x + $memory_width}], core edge at $core_ux"
}

# Hard blockages in the gaps between macros, which are too narrow for tapped rows
foreach pipe {0 1} {
  set gap_lx [expr {$pipe == 0 ? $stack_x(0) + $memory_width : $stack_x(1) - $floorplan(back_gap)}]
  odb::dbBlockage_create $block [to_dbu $gap_lx] [to_dbu $core_ly] \
    [to_dbu [expr {$gap_lx + $floorplan(back_gap)}]] [to_dbu [expr {$core_ly + $memory_height}]]
  set column [find_macro $pipe bytecode0]
  set box [$column getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [to_dbu $upper_y]
}

# Soft blockages along the pin edges keep global placement away from the macros' pins. Legalization may
# still use them, which leaves room for the hold buffers and wires into the macros.
foreach inst [block_instances] {
  set box [$inst getBBox]
  set band [to_dbu [expr {$floorplan(halo) + $floorplan(pin_band)}]]
  if {[$inst getOrient] eq "MY"} {
    set band_lx [$box xMax]
    set band_ux [expr {[$box xMax] + $band}]
  } else {
    set band_lx [expr {[$box xMin] - $band}]
    set band_ux [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $band_lx [$box yMin] $band_ux [$box yMax]]
  $blockage setSoft
}

# Taps
# Row pieces narrower than the least channel are dropped: they would have no tap in reach.
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo) \
  -row_min_width $floorplan(min_channel)

# Power grid
source $flow_dir/pdn.tcl

# Pins
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}
set center_x [expr {$die_width / 2}]
set middle_lx [expr {$center_x - $middle_width / 2}]
foreach side {north south} edge {top bottom} {
  set names [port_names $pins($side)]
  set span [expr {max($middle_width, 1.5 * [llength $names] * $floorplan(pin_pitch) / [llength $pin_layers_vertical])}]
  set pin_lx [format %.3f [expr {$center_x - $span / 2}]]
  set pin_ux [format %.3f [expr {$center_x + $span / 2}]]
  set_io_pin_constraint -pin_names $names -region $edge:$pin_lx-$pin_ux
  set pin_region($side) "$pin_lx to $pin_ux"
}
set_io_pin_constraint -pin_names [port_names $pins(west)] -region left:*
set_routing_layers -signal $signal_layers
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2

# Scan flops
lassign [scan_swap] swapped kept
global_connect

# Figures
set taps 0
set final_cell_area 0.0
set final_tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getName] eq $tap_master} {
    incr taps
    set final_tap_area [expr {$final_tap_area + [master_area $master]}]
  } else {
    set final_cell_area [expr {$final_cell_area + [master_area $master]}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($final_cell_area + $final_tap_area + $macro_area) / $core_area}]

note "Floorplan of rxe"
note ""
note "netlist cells       $cell_count"
note "netlist cell area   [format %.1f $cell_area] um2"
note "scan flops          $swapped swapped, [llength $kept] synchronizer flops kept plain"
note "scan cell area      [format %.1f $final_cell_area] um2 (growth [format %.1f $scan_growth])"
note "taps                $taps, [format %.1f $final_tap_area] um2"
note "macro area          [format %.1f $macro_area] um2"
note "named cell area     west [format %.1f $region_area(west)], pipes [format %.1f $region_area(pipe)], middle [format %.1f $region_area(middle)] um2"
note "die                 [format %.3f $die_width] x [format %.3f $die_height] um, [format %.1f [expr {$die_width * $die_height}]] um2, ratio [format %.2f [expr {$die_width / $die_height}]]"
note "core                [format %.3f $core_width] x [format %.3f $core_height] um, [format %.1f $core_area] um2, ratio [format %.2f $ratio]"
note "core rows           $core_rows"
note "width at the target [format %.3f $sized_width] um"
note "utilization         [format %.1f [expr {100 * $utilization}]] % (target [format %.0f [expr {100 * $floorplan(utilization)}]] %)"
note ""
note "columns (um)        west strip $floorplan(west_strip), pipe logic [format %.3f $logic_width], payload channel [format %.3f $channel_width], middle [format %.3f $middle_width]"
note "north pins          $pin_region(north)"
note "south pins          $pin_region(south)"
note ""
note "macro                                   master             x        y        orient"
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [block_instances]] {
  set box [$inst getBBox]
  note [format "%-39s %-18s %-8.3f %-8.3f %s" [plain_name [$inst getName]] [[$inst getMaster] getName] \
    [to_microns [$box xMin]] [to_microns [$box yMin]] [$inst getOrient]]
}
note ""
foreach synchronizer $kept {
  note "plain synchronizer  $synchronizer"
}

# Supply check
set grid_failures 0
foreach net $supply_nets {
  if {[catch {check_power_grid -net $net} message]} {
    note "FAIL power grid $net: $message"
    incr grid_failures
  } else {
    note "power grid $net connected"
  }
}

# Results
write_def $out_dir/rxe.def
write_db $out_dir/rxe.odb
note "run time            [expr {[clock seconds] - $start_time}] s"
close_report
if {$grid_failures} {
  exit 1
}
