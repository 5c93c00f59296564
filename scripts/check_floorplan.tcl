# Checks a floorplanned or placed rxe layout against the floorplan, memory map and scan targets.
# Environment: DEF (layout to check), PLATFORM_DIR, STAGE (floorplan, place or final, default place),
# CHAINS (optional: a chain file whose order the traced chains must follow).
# Prints PASS or FAIL for each check and exits with 1 if any fails.

set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $script_dir] flow]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

set failures 0
proc verdict {name problems {figure ""}} {
  global failures
  if {[llength $problems]} {
    incr failures
    foreach problem $problems {
      puts "FAIL $name: $problem"
    }
  } else {
    puts "PASS $name $figure"
  }
}

set platform_dir [required_env PLATFORM_DIR]
set stage [env_or STAGE place]
if {$stage ni {floorplan place final}} {
  error "STAGE must be floorplan, place or final, not $stage"
}
read_platform_lefs $platform_dir
read_def [required_env DEF]
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [to_dbu $floorplan(halo)]
set open_gap [to_dbu [expr {$floorplan(min_channel) + 2 * $floorplan(halo)}]]
set macros [block_instances]

proc um {value} {
  format %.3f [to_microns $value]
}

proc overlap {a_low a_high b_low b_high} {
  expr {min($a_high, $b_high) - max($a_low, $b_low)}
}

# Memory map
set problems {}
foreach pipe {0 1} {
  foreach {role path master} $memory_map {
    if {[catch {find_macro $pipe $role} message]} {
      lappend problems $message
    }
  }
}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
set expected_counts {}
foreach {role path master} $memory_map {
  dict incr expected_counts $master 2
}
set expected_total [tcl::mathop::+ {*}[dict values $expected_counts]]
if {[llength $macros] != $expected_total} {
  lappend problems "[llength $macros] macro instances, not $expected_total"
}
dict for {master expected} $expected_counts {
  set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  if {$count != $expected} {
    lappend problems "$count instances of $master, not $expected"
  }
}
set mapped {}
foreach pipe {0 1} {
  foreach {role path master} $memory_map {
    catch {lappend mapped [find_macro $pipe $role]}
  }
}
foreach inst $macros {
  if {$inst ni $mapped} {
    lappend problems "macro [plain_name [$inst getName]] ([[$inst getMaster] getName]) is not in the memory map"
  }
}
foreach master [dict keys $counts] {
  if {$master ni $macro_masters} {
    lappend problems "macro master $master is not in the memory map"
  }
}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match *$withdrawn_macro* [$master getName]]} {
      lappend problems "library [$lib getName] holds $withdrawn_macro"
    }
  }
}
set withdrawn_files [exec find $platform_dir -name *$withdrawn_macro*]
if {$withdrawn_files ne ""} {
  lappend problems "platform holds $withdrawn_macro: [join $withdrawn_files { }]"
}
verdict "memory map" $problems "([llength $macros] macros: [join [lmap {master count} $counts {string cat $count " " $master}] {, }])"

# Outline
set problems {}
set core_width [to_microns [$core dx]]
set core_height [to_microns [$core dy]]
set ratio [expr {$core_width / $core_height}]
if {$ratio < $floorplan(ratio_min) || $ratio > $floorplan(ratio_max)} {
  lappend problems "core ratio [format %.2f $ratio] outside $floorplan(ratio_min) to $floorplan(ratio_max)"
}
if {$core_height < $floorplan(height_min) || $core_height > $floorplan(height_max)} {
  lappend problems "core height [format %.2f $core_height] um outside $floorplan(height_min) to $floorplan(height_max) um"
}
verdict outline $problems "(core [format %.3f $core_width] x [format %.3f $core_height] um, ratio [format %.2f $ratio])"

# Utilization: cells, taps and macros over the core
# Fill and decap cells of the final stage only fill gaps, so they are not counted.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + [master_area $master]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
set problems {}
if {$stage eq "floorplan"} {
  if {abs($utilization - $floorplan(utilization)) > $floorplan(utilization_tolerance)} {
    lappend problems "utilization [format %.1f [expr {100 * $utilization}]] %, target [expr {100 * $floorplan(utilization)}] %"
  }
} elseif {$utilization * 100 > $place(max_utilization)} {
  lappend problems "utilization [format %.1f [expr {100 * $utilization}]] % over $place(max_utilization) %"
}
verdict utilization $problems "([format %.1f [expr {100 * $utilization}]] % at $stage)"

# Macro placement: upright, on the grid, inside the core, and standing on the south edge or on a macro that does
set problems {}
set grid [to_dbu [expr {[[$db getTech] getManufacturingGrid] / double([[$db getTech] getDbUnitsPerMicron])}]]
set grid [expr {max(1, $grid)}]
set standing {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [plain_name [$inst getName]]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend problems "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box yMin] == [$core yMin]} {
    lappend standing $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {[$other getId] <= [$inst getId]} continue
    set other_box [$other getBBox]
    if {[overlap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]] > 0 &&
        [overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]] > 0} {
      lappend problems "[plain_name [$inst getName]] overlaps [plain_name [$other getName]]"
    }
  }
}
foreach inst $macros {
  if {$inst in $standing} continue
  set box [$inst getBBox]
  set below 0
  foreach other $standing {
    set other_box [$other getBBox]
    set gap [expr {[$box yMin] - [$other_box yMax]}]
    if {[overlap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]] > 0 && $gap >= 0 && $gap < $open_gap} {
      set below 1
    }
  }
  if {!$below} {
    lappend problems "[plain_name [$inst getName]] neither sits on the south core edge nor on a macro that does"
  }
}
verdict "macro placement" $problems "([llength $standing] on the south edge, [expr {[llength $macros] - [llength $standing]}] stacked)"

# Gaps: each is open and wide enough for tapped rows, or closed by a hard blockage
proc blocked {x_low y_low x_high y_high} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} continue
    set box [$blockage getBBox]
    if {[$box xMin] <= $x_low && [$box yMin] <= $y_low && [$box xMax] >= $x_high && [$box yMax] >= $y_high} {
      return 1
    }
  }
  return 0
}

set problems {}
set gap_count 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [plain_name [$inst getName]]
  set east_gap [expr {[$core xMax] - [$box xMax]}]
  set east_name "the east core edge"
  set north_gap [expr {[$core yMax] - [$box yMax]}]
  set north_name "the north core edge"
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]] > 0} {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
      if {$gap >= 0 && $gap < $east_gap} {
        set east_gap $gap
        set east_name [plain_name [$other getName]]
        set east_box $other_box
      }
    }
    if {[overlap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]] > 0} {
      set gap [expr {[$other_box yMin] - [$box yMax]}]
      if {$gap >= 0 && $gap < $north_gap} {
        set north_gap $gap
        set north_name [plain_name [$other getName]]
        set north_box $other_box
      }
    }
  }
  if {$east_gap > 0 && $east_gap < $open_gap} {
    incr gap_count
    if {[string match "the *" $east_name]} {
      set y_low [$box yMin]
      set y_high [$box yMax]
    } else {
      set y_low [expr {max([$box yMin], [$east_box yMin])}]
      set y_high [expr {min([$box yMax], [$east_box yMax])}]
    }
    if {![blocked [$box xMax] $y_low [expr {[$box xMax] + $east_gap}] $y_high]} {
      lappend problems "[um $east_gap] um between $name and $east_name is open"
    }
  }
  if {$north_gap > 0 && $north_gap < $open_gap && ![string match "the *" $north_name]} {
    incr gap_count
    set x_low [expr {max([$box xMin], [$north_box xMin])}]
    set x_high [expr {min([$box xMax], [$north_box xMax])}]
    if {![blocked $x_low [$box yMax] $x_high [expr {[$box yMax] + $north_gap}]]} {
      lappend problems "[um $north_gap] um between $name and $north_name is open"
    }
  }
}
set west_strip 1e9
foreach inst $macros {
  set west_strip [expr {min($west_strip, [[$inst getBBox] xMin] - [$core xMin])}]
}
if {$west_strip < [to_dbu 16.0]} {
  lappend problems "west strip [um $west_strip] um, under 16 um"
}
verdict channels $problems "($gap_count narrow gaps closed, west strip [um $west_strip] um)"

# Pins face logic: the open width in front of each macro's pin edge
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      incr west
    } else {
      incr east
    }
  }
  expr {$west >= $east ? "west" : "east"}
}

set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set front [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]] <= 0} continue
    set gap [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
    if {$gap >= 0} {
      set front [expr {min($front, $gap)}]
    }
  }
  if {$front < $open_gap} {
    lappend problems "[plain_name [$inst getName]] has its pins on the $side, [um $front] um from the next macro or edge"
  }
}
verdict "macro pins face logic" $problems

# Keep-outs: no cell or row inside a macro's halo, and no row too short for its taps
proc in_halo {box macros halo} {
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[overlap [$box xMin] [$box xMax] [expr {[$macro_box xMin] - $halo}] [expr {[$macro_box xMax] + $halo}]] > 0 &&
        [overlap [$box yMin] [$box yMax] [expr {[$macro_box yMin] - $halo}] [expr {[$macro_box yMax] + $halo}]] > 0} {
      return [plain_name [$macro getName]]
    }
  }
  return ""
}

proc listed {problems_var text} {
  upvar $problems_var problems
  if {[llength $problems] < 5} {
    lappend problems $text
  } elseif {[llength $problems] == 5} {
    lappend problems "and more"
  }
}

set problems {}
set faults {intruders 0 rows 0 short 0}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set macro [in_halo [$inst getBBox] $macros $halo]
  if {$macro ne ""} {
    dict incr faults intruders
    listed problems "[plain_name [$inst getName]] lies in the halo of $macro"
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set macro [in_halo $box $macros $halo]
  if {$macro ne ""} {
    dict incr faults rows
    listed problems "row [$row getName] reaches into the halo of $macro"
  }
  if {[to_microns [$box dx]] < $floorplan(min_channel)} {
    dict incr faults short
    listed problems "row [$row getName] is [um [$box dx]] um long, too short for its taps"
  }
}
if {[llength $problems]} {
  lappend problems "[dict get $faults intruders] cells and [dict get $faults rows] rows in halos, [dict get $faults short] short rows"
}
verdict "halos and rows" $problems "(halo $floorplan(halo) um)"

# Pin sides
proc port_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set problems {}
set side_counts {}
set center [expr {([$die xMin] + [$die xMax]) / 2}]
set reach [expr {[$die dx] / 4}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach side {north south west} {
    foreach pattern $pins($side) {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set side [port_side $bterm]
  dict incr side_counts $side
  if {$expected eq ""} {
    lappend problems "port $name has no side in the settings"
  } elseif {$side ne $expected} {
    lappend problems "port $name is on the $side edge, not the $expected"
  } elseif {$side in {north south}} {
    set box [$bterm getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $center) > $reach} {
      lappend problems "port $name at x [um [$box xMin]] is not over the center"
    }
  }
}
verdict "pin sides" $problems "([join [lmap {side count} $side_counts {string cat $count " " $side}] {, }])"

# Routing layers: signal pins and wires up to M7, supply pins on the top supply layer
set tech [$db getTech]
set top_signal [[$tech findLayer $top_signal_layer] getRoutingLevel]
set problems {}
if {[lindex [split $signal_layers -] end] ne $top_signal_layer} {
  lappend problems "settings route signals on $signal_layers, above $top_signal_layer"
}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {!$supply && $level > $top_signal} {
        lappend problems "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
      if {$supply && [[$box getTechLayer] getName] ne $top_supply_layer} {
        lappend problems "supply port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    lappend problems "supply net $net_name has no port"
  }
}
set def_file [open [required_env DEF]]
set in_nets 0
set wired 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW) (M[0-9]+)} $line -> kind layer_name]} {
    incr wired
    if {[[$tech findLayer $layer_name] getRoutingLevel] > $top_signal} {
      lappend problems "a signal wire runs on $layer_name: [string trim $line]"
    }
  }
}
close $def_file
verdict "routing layers" $problems "(signals up to $top_signal_layer, supply pins on $top_supply_layer, $wired signal wire segments)"

# Scan
proc is_buffer {inst} {
  regexp {^(BUF|INV|HB[0-9]|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

# Driver of a net behind buffers and inverters, as {port NAME} or {cell INST}
proc source_of {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {![is_buffer $driver]} {
      return [list cell $driver]
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

proc clock_of {inst} {
  set net [pin_net $inst CLK]
  for {set step 0} {$step < 64} {incr step} {
    set driver [source_of $net]
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    if {[lindex $driver 0] ne "cell" || ![string match ICG* [[[lindex $driver 1] getMaster] getName]]} {
      return ""
    }
    set net [pin_net [lindex $driver 1] CLK]
  }
  return ""
}

proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_synchronizer {inst} {
  foreach pattern $::scan(keep_patterns) {
    if {[string match $pattern [plain_name [$inst getName]]]} {
      return 1
    }
  }
  set driver [source_of [pin_net $inst D]]
  if {[lindex $driver 0] eq "port"} {
    return [expr {[lindex $driver 1] in $::scan(async_ports)}]
  }
  if {[lindex $driver 0] eq "cell" && [is_flop [lindex $driver 1]]} {
    return [expr {[clock_of [lindex $driver 1]] ne [clock_of $inst]}]
  }
  return 0
}

# SI pins and output ports that a net reaches through buffers and inverters
proc reached {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $found
}

set problems {}
set scan_flops {}
set plain 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[source_of [pin_net $inst SE]] ne [list port $scan(enable_port)]} {
      lappend problems "scan flop [plain_name [$inst getName]] has SE off $scan(enable_port)"
    }
    dict set scan_flops $inst 1
  } elseif {![is_synchronizer $inst]} {
    lappend problems "plain flop [plain_name [$inst getName]] is no synchronizer"
  } else {
    incr plain
  }
}
set figure "([dict size $scan_flops] scan flops, $plain synchronizer flops plain)"
if {$stage eq "floorplan"} {
  verdict "scan flops" $problems "$figure, chains are stitched after placement"
} else {
  verdict "scan flops" $problems $figure

  set problems {}
  set lengths {}
  set chained {}
  set traced {}
  for {set index 0} {$index < $scan(chains)} {incr index} {
    set names {}
    set expected [expr {$index == $scan(chains) - 1 ? $scan(reg_clock) : $scan(core_clock)}]
    set in_bterm [$block findBTerm "$scan(in_port)\[$index\]"]
    set net [expr {$in_bterm eq "NULL" ? "NULL" : [$in_bterm getNet]}]
    set length 0
    set last ""
    set clocks {}
    while {1} {
      if {$net eq "NULL"} {
        lappend problems "chain $index breaks after $length flops"
        break
      }
      set next [reached $net]
      set flops [lmap item $next { if {[lindex $item 0] eq "flop"} { lindex $item 1 } else continue }]
      set ports [lmap item $next { if {[lindex $item 0] eq "port"} { lindex $item 1 } else continue }]
      if {![llength $flops] && "$scan(out_port)\[$index\]" in $ports} {
        break
      }
      if {[llength $flops] != 1} {
        lappend problems "chain $index after $length flops reaches [llength $flops] SI pins and ports {$ports}"
        break
      }
      set last [lindex $flops 0]
      if {[dict exists $chained $last]} {
        lappend problems "chain $index meets [plain_name [$last getName]] a second time"
        break
      }
      dict set chained $last $index
      lappend names [plain_name [$last getName]]
      dict set clocks [clock_of $last] 1
      incr length
      set net [pin_net $last QN]
    }
    lappend lengths $length
    lappend traced $names
    if {[dict keys $clocks] ne [list $expected]} {
      lappend problems "chain $index runs on clocks {[dict keys $clocks]}, not $expected alone"
    }
    if {$last ne "" && [is_synchronizer $last]} {
      lappend problems "chain $index ends on synchronizer [plain_name [$last getName]]"
    }
  }
  set loose [expr {[dict size $scan_flops] - [dict size $chained]}]
  if {$loose} {
    lappend problems "$loose scan flops are in no chain"
  }
  # The core clock's chains are cut to equal lengths; the register port clock's chain holds its flops alone.
  set core_lengths [lrange $lengths 0 end-1]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend problems "chains 0 to [expr {$scan(chains) - 2}] differ in length by more than one flop: $core_lengths"
  }
  verdict "scan chains" $problems "($scan(chains) chains, one clock each: [join $lengths { }])"

  # The order of each chain as the chain file gives it
  if {[env_or CHAINS ""] ne ""} {
    set problems {}
    set handle [open $::env(CHAINS)]
    set listed {}
    while {[gets $handle line] >= 0} {
      if {![regexp {^chain\s+(\d+)\s+(\d+)\s+(.*)$} $line -> index length names]} {
        error "unparsed line in $::env(CHAINS): [string range $line 0 80]"
      }
      dict set listed $index $names
    }
    close $handle
    for {set index 0} {$index < $scan(chains)} {incr index} {
      if {![dict exists $listed $index]} {
        lappend problems "chain $index is not in the chain file"
        continue
      }
      # Element by element: a name with brackets or a dollar sign is quoted differently in a list's string.
      set want [dict get $listed $index]
      set have [lindex $traced $index]
      set at 0
      while {$at < [llength $want] && $at < [llength $have] && [lindex $want $at] eq [lindex $have $at]} {
        incr at
      }
      if {$at < [llength $want] || $at < [llength $have]} {
        set layout_name [expr {$at < [llength $have] ? [lindex $have $at] : "the end"}]
        set file_name [expr {$at < [llength $want] ? [lindex $want $at] : "the end"}]
        lappend problems "chain $index departs from the chain file at flop $at: $layout_name in the layout, $file_name in the file"
      }
    }
    verdict "scan chain order" $problems "(as [file tail $::env(CHAINS)] lists it)"
  }

  set enable_net [[$block findBTerm $scan(enable_port)] getNet]
  set loads [llength [$enable_net getITerms]]
  set problems {}
  if {$loads > $scan(enable_port_loads)} {
    lappend problems "$scan(enable_port) drives $loads pins straight from its port, over $scan(enable_port_loads)"
  }
  verdict "scan enable tree" $problems "($loads pins on the port's net)"
}

puts ""
if {$failures} {
  puts "check_floorplan: $failures checks failed on [required_env DEF]"
  exit 1
}
puts "check_floorplan: all checks passed on [required_env DEF]"
exit 0
