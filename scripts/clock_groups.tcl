# Clock arrivals of the core clock by register group, with its gates, depths, root chain and macro branch
# Environment: IN_DB (database) or DEF, SDC, PLATFORM_DIR, REPORT (text), CSV (one row per clock gate), and
# optionally SPEF_SS with SPEF_FF, CLOCK_FIGURES (a clock report of the same layout, whose clk rows must
# match) and THREADS (default 4).

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/clocks.tcl

set_thread_count [env_or THREADS 4]
set platform_dir [required_env PLATFORM_DIR]
open_report [required_env REPORT]
set clock clk
set corners {ss ff}
set failures {}

proc fail {text} {
  lappend ::failures $text
}

# Design
if {[env_or IN_DB ""] ne ""} {
  read_db $::env(IN_DB)
  set design [file tail [file dirname $::env(IN_DB)]]/[file tail $::env(IN_DB)]
} else {
  read_platform_lefs $platform_dir
  read_def [required_env DEF]
  set design [file tail [file dirname $::env(DEF)]]/[file tail $::env(DEF)]
}
read_corner_libraries $platform_dir $corners
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]
set_wire_values $platform_dir
set block [ord::get_db_block]

# Parasitics as the clock report takes them
# A single SPEF stops the run, where the clock report would fall back to estimates for both corners.
set spef_ss [env_or SPEF_SS ""]
set spef_ff [env_or SPEF_FF ""]
if {($spef_ss eq "") != ($spef_ff eq "")} {
  error "SPEF_SS and SPEF_FF must be given together"
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef_ss ne ""} {
  foreach {corner path} [list ss $spef_ss ff $spef_ff] {
    if {![file readable $path]} {
      error "missing parasitics $path"
    }
    read_spef -corner $corner $path
  }
  set source "the given parasitics ([file tail $spef_ss], [file tail $spef_ff])"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/$route(extraction_rules)
  set source "extracted wires"
} else {
  # as the clock tree stage estimates them
  set_wire_rc -clock -layer $cts(wire_layer)
  set_extraction_rules_file $platform_dir/$route(extraction_rules)
  estimate_parasitics -placement
  set source "placement estimates"
}
note "Clock groups of $clock in rxe ($design), timed on $source"

# Helpers
proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

proc input_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc box_center {box} {
  list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
  box_center [$inst getBBox]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival of the clock edge at a tree pin of either polarity, midway between early and late, in ps
proc node_arrival {name scene} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp "\\($::clock \\^\\) \[rf\] (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc percentile {sorted share} {
  set index [expr {max(0, int(ceil($share / 100.0 * [llength $sorted])) - 1)}]
  lindex $sorted $index
}

proc span {values} {
  list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

proc figure {value {digits 1}} {
  if {$value eq ""} {
    return "-"
  }
  format "%.${digits}f" $value
}

# Enable pin of a clock gate master, from its Liberty at SS
proc gate_enable_pin {platform_dir master} {
  set flavour ""
  foreach name $::threshold_flavours {
    if {[string match "*_ASAP7_75t$::threshold_suffix($name)" $master]} {
      set flavour $name
    }
  }
  foreach template $::liberty_files {
    set path [library_path $platform_dir [string map [list @vt $flavour @corner $::corner_name(ss)] $template]]
    set handle [open $path]
    if {[string match *.gz $path]} {
      zlib push gunzip $handle
    }
    set text [read $handle]
    close $handle
    set start [string first "cell ($master)" $text]
    if {$start < 0} continue
    set end [string first "cell (" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {[regexp {pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*clock_gate_enable_pin\s*:\s*true} $body -> pin]} {
      return $pin
    }
    error "$master has no clock_gate_enable_pin in $path"
  }
  error "no Liberty of flavour '$flavour' holds $master"
}

# Gate groups by instance name
set gate_groups {
  macro   {^u_pipe[0-9]+\.u_(bytecode|payload|stack)\..*\.u_gate\.u_icg$}
  context {^u_pipe[0-9]+\.g_context\[[0-9]+\]\.u_gate\.u_icg(_part[0-9]+)?$}
  counter {^u_counters\.u_gate_(engine|pipe0|pipe1)\.u_icg(_part[0-9]+)?$}
  slot    {^(u_(loader|dispatch)\.g_queue\[[0-9]+\]\.g_slot\[[0-9]+\]|u_reports\.g_slot\[[0-9]+\])\.u_gate\.u_icg(_part[0-9]+)?$}
  window  {^u_loader\.g_window\[[0-9]+\]\.u_gate\.u_icg(_part[0-9]+)?$}
  accept  {^u_(loader|dispatch)\.u_accept_gate\.u_icg(_part[0-9]+)?$}
  report  {^u_pipe[0-9]+\.u_report_gate\.u_icg(_part[0-9]+)?$}
}
set group_labels {
  free    "free"
  context "context gates"
  counter "counter gates"
  slot    "queue and FIFO slot gates"
  window  "window gates"
  accept  "accept gates"
  report  "report gates"
  spare   "spares"
}
set macro_root u_macro_clock_root

# Clock network from the port
# Depth counts the buffers and inverters above a pin. A gate passes its depth on, and its own small tree counts
# again from zero as the depth below the gate.
set port_net [[$block findBTerm $clock] getNet]
set stack [list [list $port_net 0 "" 0 ""]]
set visited {}
set tree_cells {}
set gates {}
set sinks {}
set macro_pins {}
set buffers_below {}
while {[llength $stack]} {
  lassign [lindex $stack end] net depth gate below branch
  set stack [lrange $stack 0 end-1]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [input_sinks $net] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    set root [expr {$branch eq "" ? $name : $branch}]
    if {[is_tree_cell $inst]} {
      dict set tree_cells $name [list [expr {$depth + 1}] $gate $root]
      if {$gate ne ""} {
        dict incr buffers_below $gate
        lappend stack [list [output_net $inst] [expr {$depth + 1}] $gate [expr {$below + 1}] $root]
      } else {
        lappend stack [list [output_net $inst] [expr {$depth + 1}] "" 0 $root]
      }
    } elseif {[string match $cts(macro_gate_pattern) [$master getName]] && [[$iterm getMTerm] getName] eq $cts(gate_clock_pin)} {
      if {$gate ne ""} {
        fail "clock gate [plain_name $name] sits below the gate [plain_name $gate]"
      }
      dict set gates $name [dict create depth $depth branch $root output [output_net $inst]]
      lappend stack [list [output_net $inst] $depth $name 0 $root]
    } elseif {[$master isBlock]} {
      dict set macro_pins $name [list [pin_name $iterm] $gate $depth $below $root]
    } else {
      dict set sinks [pin_name $iterm] [list $gate $depth $below $root [$net getName]]
    }
  }
}

# Gates by group and branch
set enable_pins {}
foreach name [dict keys $gates] {
  set plain [plain_name $name]
  set master [[[$block findInst $name] getMaster] getName]
  if {![dict exists $enable_pins $master]} {
    dict set enable_pins $master [gate_enable_pin $platform_dir $master]
  }
  set found {}
  foreach {group pattern} $gate_groups {
    if {[regexp $pattern $plain]} {
      lappend found $group
    }
  }
  if {[llength $found] != 1} {
    fail "clock gate $plain matches [llength $found] groups"
    dict set gates $name group unknown
    continue
  }
  set group [lindex $found 0]
  dict set gates $name group $group
  set on_macro_branch [expr {[dict get $gates $name branch] eq $macro_root}]
  if {($group eq "macro") != $on_macro_branch} {
    fail "clock gate $plain of group $group is on the branch of [plain_name [dict get $gates $name branch]]"
  }
}
foreach inst [$block getInsts] {
  if {[string match $cts(macro_gate_pattern) [[$inst getMaster] getName]] && ![dict exists $gates [$inst getName]]} {
    fail "clock gate [plain_name [$inst getName]] is not reached from the $clock port"
  }
}

# Registers of the clock, their group and arrivals
set registers {}
foreach pin [register_clock_pins $clock] {
  set iterm [sta::sta_to_db_pin $pin]
  set key [pin_name $iterm]
  set name [plain_name $key]
  if {![dict exists $sinks $key]} {
    fail "register pin $name is not reached through buffers and gates from the $clock port"
    continue
  }
  lassign [dict get $sinks $key] gate depth below branch leaf
  set times {}
  foreach corner $corners {
    set time [clock_pin_arrival $pin $clock $corner]
    if {$time eq ""} {
      fail "register pin $name has no arrival of $clock at $corner"
    }
    lappend times $time
  }
  if {[string match "$spare(prefix)*" [[$iterm getInst] getName]]} {
    set group spare
  } elseif {$gate eq ""} {
    set group free
  } else {
    set group [dict get $gates $gate group]
  }
  dict set registers $key [dict create name $name group $group gate $gate depth $depth below $below leaf $leaf \
    place [box_center [$iterm getBBox]] ss [lindex $times 0] ff [lindex $times 1]]
}
set others [expr {[dict size $sinks] - [dict size $registers]}]
if {![dict size $registers]} {
  error "no register of $clock found"
}

# Figures of a set of registers at one corner
proc register_times {keys corner} {
  set times {}
  foreach key $keys {
    set time [dict get $::registers $key $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

# Register groups
set all_keys [dict keys $registers]
set group_keys {}
dict for {key register} $registers {
  dict lappend group_keys [dict get $register group] $key
}
set leaf_loads {}
dict for {key register} $registers {
  dict incr leaf_loads [dict get $register leaf]
}
foreach corner $corners {
  set overall($corner) [span [register_times $all_keys $corner]]
}
note ""
note "Registers of $clock by group (arrival in ps; against all is the group's mean less the mean of all)"
note ""
note "group                       registers  corner  least     mean   latest  against all  leaf nets  registers per leaf"
foreach {group label} [concat $group_labels {all "all registers"}] {
  if {$group eq "all"} {
    set keys $all_keys
  } elseif {[dict exists $group_keys $group]} {
    set keys [dict get $group_keys $group]
  } else {
    fail "register group '$label' is empty"
    note [format "%-27s %9d" $label 0]
    continue
  }
  set leaves {}
  foreach key $keys {
    dict set leaves [dict get $registers $key leaf] 1
  }
  set loads [lmap leaf [dict keys $leaves] { dict get $leaf_loads $leaf }]
  set first 1
  foreach corner $corners {
    lassign [span [register_times $keys $corner]] least average latest
    set against [expr {$average - [lindex $overall($corner) 1]}]
    if {$first} {
      note [format "%-27s %9d  %-6s %7.1f %8.1f %8.1f %+12.1f %10d  %.1f mean, %d most" $label [llength $keys] $corner \
        $least $average $latest $against [dict size $leaves] [mean $loads] [tcl::mathfunc::max {*}$loads]]
    } else {
      note [format "%-27s %9s  %-6s %7.1f %8.1f %8.1f %+12.1f" "" "" $corner $least $average $latest $against]
    }
    set first 0
  }
}

# Skew left within the trees
# Each gate's flops form one tree, and the free registers and the spares one each. Moving every tree's mean
# onto the mean of all shows how much of the skew lies within the trees rather than between them.
set tree_keys {}
dict for {key register} $registers {
  set tree [expr {[dict get $register gate] eq "" || [dict get $register group] eq "spare" ? \
    [dict get $register group] : [plain_name [dict get $register gate]]}]
  dict lappend tree_keys $tree $key
}
foreach corner $corners {
  lassign $overall($corner) least average latest
  note [format "skew at %s: %.1f ps (%.1f to %.1f)" $corner [expr {$latest - $least}] $least $latest]
  set tree_means [dict map {tree keys} $tree_keys { mean [register_times $keys $corner] }]
  set ranked [lsort -real -stride 2 -index 1 $tree_means]
  set shifted {}
  dict for {tree keys} $tree_keys {
    set offset [expr {$average - [dict get $tree_means $tree]}]
    foreach time [register_times $keys $corner] {
      lappend shifted [expr {$time + $offset}]
    }
  }
  note [format "  %d trees, whose means span %.1f ps (%s %.1f to %s %.1f); with every mean at the mean of all, %.1f ps" \
    [dict size $tree_keys] [expr {[lindex $ranked end] - [lindex $ranked 1]}] [lindex $ranked 0] [lindex $ranked 1] \
    [lindex $ranked end-1] [lindex $ranked end] [expr {[tcl::mathfunc::max {*}$shifted] - [tcl::mathfunc::min {*}$shifted]}]]
}
if {$others} {
  note "other pins on the $clock tree, outside the register set: $others"
}

# Gates, their sinks and placement
set gate_sinks {}
set spares_behind_gates 0
dict for {key register} $registers {
  set gate [dict get $register gate]
  if {$gate eq ""} continue
  if {[dict get $register group] eq "spare"} {
    incr spares_behind_gates
    continue
  }
  dict lappend gate_sinks $gate [list [dict get $register place] [dict get $register below] \
    [dict get $register ss] [dict get $register ff]]
}
foreach {macro entry} $macro_pins {
  lassign $entry pin gate depth below branch
  if {$gate eq ""} {
    fail "macro [plain_name $macro] is clocked through no gate"
    continue
  }
  set iterm [[$block findInst $macro] findITerm [lindex [split $pin /] end]]
  set times [lmap corner $corners { clock_pin_arrival [get_pins $pin] $clock $corner }]
  if {"" in $times} {
    fail "macro pin [plain_name $pin] has no arrival of $clock"
    continue
  }
  dict lappend gate_sinks $gate [list [box_center [$iterm getBBox]] $below {*}$times]
}

set gate_rows {}
dict for {name gate} $gates {
  set inst [$block findInst $name]
  lassign [inst_center $inst] x y
  set master [[$inst getMaster] getName]
  set row [dict create name [plain_name $name] group [dict get $gate group] master $master x $x y $y \
    depth [dict get $gate depth] fanout [llength [input_sinks [dict get $gate output]]] \
    buffers [expr {[dict exists $buffers_below $name] ? [dict get $buffers_below $name] : 0}]]
  set gated_pin [[[output_iterm $inst] getMTerm] getName]
  foreach corner $corners {
    set clock_time [node_arrival $name/$cts(gate_clock_pin) $corner]
    set gated_time [node_arrival $name/$gated_pin $corner]
    if {$clock_time eq "" || $gated_time eq ""} {
      fail "clock gate [plain_name $name] has no arrival of $clock at $corner"
      set gated_time $clock_time
    }
    dict set row clock_$corner $clock_time
    dict set row delay_$corner [expr {$clock_time eq "" ? "" : $gated_time - $clock_time}]
  }
  set entries [expr {[dict exists $gate_sinks $name] ? [dict get $gate_sinks $name] : {}}]
  dict set row sinks [llength $entries]
  if {[llength $entries]} {
    set xs [lmap entry $entries { lindex $entry 0 0 }]
    set ys [lmap entry $entries { lindex $entry 0 1 }]
    set belows [lmap entry $entries { lindex $entry 1 }]
    dict set row centroid [expr {abs([mean $xs] - $x) + abs([mean $ys] - $y)}]
    dict set row box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    dict set row below_min [tcl::mathfunc::min {*}$belows]
    dict set row below_max [tcl::mathfunc::max {*}$belows]
    foreach corner $corners column {2 3} {
      lassign [span [lmap entry $entries { lindex $entry $column }]] least average latest
      dict set row least_$corner $least
      dict set row mean_$corner $average
      dict set row latest_$corner $latest
    }
  } else {
    foreach field {centroid box below_min below_max least_ss mean_ss latest_ss least_ff mean_ff latest_ff} {
      dict set row $field ""
    }
  }

  # Enable driver
  set enable_net [[$inst findITerm [dict get $enable_pins $master]] getNet]
  set driver ""
  if {$enable_net ne "NULL"} {
    foreach iterm [$enable_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
        set driver_place [inst_center [$iterm getInst]]
      }
    }
    foreach bterm [$enable_net getBTerms] {
      set driver [$bterm getName]
      set driver_place [box_center [[lindex [$bterm getBPins] 0] getBBox]]
    }
  }
  if {$driver eq ""} {
    fail "the enable of clock gate [plain_name $name] has no driver"
    dict set row driver ""
    dict set row enable ""
  } else {
    dict set row driver [plain_name $driver]
    dict set row enable [expr {abs([lindex $driver_place 0] - $x) + abs([lindex $driver_place 1] - $y)}]
  }
  lappend gate_rows $row
}

proc by_latest {left right} {
  set a [dict get $left latest_ss]
  set b [dict get $right latest_ss]
  if {$a eq "" || $b eq ""} {
    return [expr {($a eq "") - ($b eq "")}]
  }
  expr {$a < $b ? 1 : ($a > $b ? -1 : 0)}
}
set gate_rows [lsort -command by_latest $gate_rows]
set tree_gates [lmap row $gate_rows { expr {[dict get $row group] ne "macro" ? $row : [continue]} }]
set branch_gates [lmap row $gate_rows { expr {[dict get $row group] eq "macro" ? $row : [continue]} }]
if {![llength $branch_gates]} {
  fail "no macro clock gate found"
}

proc mean_of {rows field} {
  set values [lmap row $rows { set value [dict get $row $field]; expr {$value eq "" ? [continue] : $value} }]
  expr {[llength $values] ? [mean $values] : ""}
}

note ""
note "Clock gates by group (means over the gates; arrival and delay in ps, distance in um, depth in buffers)"
note "[dict size $gates] clock gates: [llength $tree_gates] on the register tree, [llength $branch_gates] on the macro branch;\
  enable pin [join [lmap {master pin} $enable_pins { string cat $master/$pin }] {, }] by its Liberty"
note ""
note "group     gates  sinks   CLK ss  gate ss  sinks ss   CLK ff  gate ff  sinks ff  to centroid  sink box  depth to CLK  below  enable"
foreach group [dict keys $gate_groups] {
  set rows [lmap row $gate_rows { expr {[dict get $row group] eq $group ? $row : [continue]} }]
  if {![llength $rows]} {
    note [format "%-8s %6d" $group 0]
    continue
  }
  note [format "%-8s %6d %6.1f %8s %8s %9s %8s %8s %9s %12s %9s %13s %6s %7s" $group [llength $rows] \
    [mean_of $rows sinks] [figure [mean_of $rows clock_ss]] [figure [mean_of $rows delay_ss]] [figure [mean_of $rows mean_ss]] \
    [figure [mean_of $rows clock_ff]] [figure [mean_of $rows delay_ff]] [figure [mean_of $rows mean_ff]] \
    [figure [mean_of $rows centroid]] [figure [mean_of $rows box]] [figure [mean_of $rows depth]] \
    [figure [mean_of $rows below_max]] [figure [mean_of $rows enable]]]
}
if {$spares_behind_gates} {
  note "spare flops behind a gate, counted as spares: $spares_behind_gates"
}

proc note_gate_tables {title rows} {
  note ""
  note "$title, by latest sink arrival at ss: timing in ps (the sinks are the gate's flops, or its macro)"
  note ""
  note "gate                                            group    sinks |   CLK  CLK>GCLK  least   mean latest |   CLK  CLK>GCLK  least   mean latest"
  note "                                                                 |                 ss                   |                 ff"
  foreach row $rows {
    set line [format "%-47s %-8s %5d" [dict get $row name] [dict get $row group] [dict get $row sinks]]
    foreach corner {ss ff} {
      append line [format " | %6s %8s %6s %6s %6s" [figure [dict get $row clock_$corner]] [figure [dict get $row delay_$corner]] \
        [figure [dict get $row least_$corner]] [figure [dict get $row mean_$corner]] [figure [dict get $row latest_$corner]]]
    }
    note $line
  }
  note ""
  note "$title, same order: location and distances in um, depth in buffers"
  note ""
  note "gate                                            group         x       y  to centroid  sink box  depth to CLK  below  buffers  GCLK fanout  to enable driver"
  foreach row $rows {
    set below [expr {[dict get $row below_min] eq "" ? "-" : "[dict get $row below_min]-[dict get $row below_max]"}]
    note [format "%-47s %-8s %7.2f %7.2f %12s %9s %13d %6s %8d %12d %17s" [dict get $row name] [dict get $row group] \
      [dict get $row x] [dict get $row y] [figure [dict get $row centroid]] [figure [dict get $row box]] \
      [dict get $row depth] $below [dict get $row buffers] [dict get $row fanout] [figure [dict get $row enable]]]
  }
}
note_gate_tables "Clock gates of the register tree ([llength $tree_gates])" $tree_gates
note_gate_tables "Clock gates of the macro branch ([llength $branch_gates])" $branch_gates

# Per-gate table
set csv [open [required_env CSV] w]
puts $csv [join {gate group master x_um y_um sinks clk_depth below_depth_min below_depth_max buffers_below gclk_fanout \
  centroid_distance_um sink_box_half_perimeter_um enable_driver enable_distance_um \
  clk_arrival_ss gate_delay_ss sink_least_ss sink_mean_ss sink_latest_ss \
  clk_arrival_ff gate_delay_ff sink_least_ff sink_mean_ff sink_latest_ff} ,]
foreach row [concat $tree_gates $branch_gates] {
  set fields [list [dict get $row name] [dict get $row group] [dict get $row master] [figure [dict get $row x] 3] \
    [figure [dict get $row y] 3] [dict get $row sinks] [dict get $row depth] [dict get $row below_min] [dict get $row below_max] \
    [dict get $row buffers] [dict get $row fanout] [figure [dict get $row centroid] 2] [figure [dict get $row box] 2] \
    [dict get $row driver] [figure [dict get $row enable] 2]]
  foreach corner $corners {
    foreach field {clock delay least mean latest} {
      lappend fields [figure [dict get $row ${field}_$corner] 2]
    }
  }
  puts $csv [join [lmap field $fields { expr {[string match {*[,\"]*} $field] ? "\"[string map {\" \"\"} $field]\"" : $field} }] ,]
}
close $csv

# Free registers and the whole set
note ""
note "Arrival distribution in ps, depth from the port in buffers (gated registers pass one gate more)"
note ""
note "registers          count  depth  corner  least    10%    50%    90%  latest"
foreach {label keys} [list "free" [expr {[dict exists $group_keys free] ? [dict get $group_keys free] : {}}] \
    "all registers" $all_keys] {
  if {![llength $keys]} continue
  set depths [lmap key $keys { dict get $registers $key depth }]
  set first 1
  foreach corner $corners {
    set sorted [lsort -real [register_times $keys $corner]]
    set head [expr {$first ? [format "%-16s %7d %6s" $label [llength $keys] \
      "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]"] : [format "%-16s %7s %6s" "" "" ""]}]
    note [format "%s  %-6s %6.1f %6.1f %6.1f %6.1f %7.1f" $head $corner [lindex $sorted 0] [percentile $sorted 10] \
      [percentile $sorted 50] [percentile $sorted 90] [lindex $sorted end]]
    set first 0
  }
}

note ""
note "Registers by group and depth from the port (buffers): count and mean arrival in ps"
note ""
note "group     depth  registers  mean ss  mean ff"
set depth_keys {}
dict for {key register} $registers {
  dict lappend depth_keys "[dict get $register group] [dict get $register depth]" $key
}
foreach {group label} $group_labels {
  foreach entry [lsort -dictionary [dict keys $depth_keys]] {
    lassign $entry entry_group depth
    if {$entry_group ne $group} continue
    set keys [dict get $depth_keys $entry]
    note [format "%-8s %6d %10d %8.1f %8.1f" $group $depth [llength $keys] \
      [mean [register_times $keys ss]] [mean [register_times $keys ff]]]
  }
}

proc note_register_list {title keys} {
  note ""
  note $title
  note ""
  note "register clock pin                                                group    depth  below    ss ps    ff ps"
  foreach key $keys {
    set register [dict get $::registers $key]
    note [format "%-65s %-8s %5d %6s %8.1f %8.1f" [dict get $register name] [dict get $register group] \
      [dict get $register depth] [expr {[dict get $register gate] eq "" ? "-" : [dict get $register below]}] \
      [dict get $register ss] [dict get $register ff]]
  }
}
set by_time [lsort -command {apply {{left right} {
  expr {[dict get $::registers $left ss] < [dict get $::registers $right ss] ? -1 : 1}
}}} $all_keys]
note_register_list "Latest 20 register pins at ss" [lreverse [lrange $by_time end-19 end]]
note_register_list "Earliest 20 register pins at ss" [lrange $by_time 0 19]

# Root chains
# Each branch of the port net is followed cell by cell while a cell drives exactly one more.
note ""
note "Root of $clock: each branch of the port net to its first branching (ps; wire is to the next cell's input)"
foreach iterm [input_sinks $port_net] {
  note ""
  note "cell                      master                 fanout   in ss  cell ss  wire ss    in ff  cell ff  wire ff"
  set inst [$iterm getInst]
  set in_pin [[$iterm getMTerm] getName]
  set totals {ss 0.0 ff 0.0}
  while {1} {
    set name [$inst getName]
    set out [output_iterm $inst]
    set next {}
    if {[is_tree_cell $inst] && $out ne "NULL"} {
      set next [input_sinks [$out getNet]]
    }
    set line [format "%-25s %-22s %6d" [plain_name $name] [[$inst getMaster] getName] [llength $next]]
    foreach corner $corners {
      set in_time [node_arrival $name/$in_pin $corner]
      set out_time [expr {$out eq "NULL" ? "" : [node_arrival $name/[[$out getMTerm] getName] $corner]}]
      set cell_delay [expr {$in_time eq "" || $out_time eq "" ? "" : $out_time - $in_time}]
      set wire ""
      if {[llength $next] == 1 && $out_time ne ""} {
        set next_pin [lindex $next 0]
        set next_time [node_arrival [pin_name $next_pin] $corner]
        set wire [expr {$next_time eq "" ? "" : $next_time - $out_time}]
      }
      if {$in_time eq "" || $out_time eq ""} {
        fail "root cell [plain_name $name] has no arrival of $clock at $corner"
      }
      append line [format " %7s %8s %8s" [figure $in_time] [figure $cell_delay] [figure $wire]]
      if {$cell_delay ne ""} {
        dict set totals $corner [expr {[dict get $totals $corner] + $cell_delay}]
      }
      set last_out($corner) $out_time
    }
    note $line
    if {[llength $next] != 1} break
    set inst [[lindex $next 0] getInst]
    set in_pin [[[lindex $next 0] getMTerm] getName]
  }
  note [format "cell delay in the chain: %.1f ps at ss, %.1f ps at ff; the branching output at %s ps (ss), %s ps (ff)" \
    [dict get $totals ss] [dict get $totals ff] [figure $last_out(ss)] [figure $last_out(ff)]]
}

# Macro branch
note ""
note "Macro branch: macro clock pins and their gates (ps; lead is the mean register less the macro pin, depth in buffers)"
note ""
note "macro                               gate                                            depth |  macro    CLK  CLK>GCLK   lead |  macro    CLK  CLK>GCLK   lead"
note "                                                                                          |                 ss              |                 ff"
set gate_by_name {}
foreach row $branch_gates {
  dict set gate_by_name [dict get $row name] $row
}
foreach macro [lsort [dict keys $macro_pins]] {
  lassign [dict get $macro_pins $macro] pin gate depth below branch
  if {$gate eq "" || ![dict exists $gate_by_name [plain_name $gate]]} {
    fail "macro [plain_name $macro] has no gate on the macro branch"
    continue
  }
  set row [dict get $gate_by_name [plain_name $gate]]
  set line [format "%-35s %-47s %5d" [plain_name $macro] [plain_name $gate] $depth]
  foreach corner $corners {
    set time [clock_pin_arrival [get_pins $pin] $clock $corner]
    set lead [expr {[lindex $overall($corner) 1] - $time}]
    append line [format " | %6.1f %6s %8s %6.1f" $time [figure [dict get $row clock_$corner]] [figure [dict get $row delay_$corner]] $lead]
  }
  note $line
}

# Against a clock report of the same layout
set reference [env_or CLOCK_FIGURES ""]
if {$reference ne ""} {
  note ""
  set handle [open $reference]
  set text [read $handle]
  close $handle
  foreach corner $corners {
    lassign $overall($corner) least average latest
    set ours [format "%d %.1f %.1f %.1f" [llength $all_keys] $least $average $latest]
    if {![regexp -line "^$clock\\s+$corner\\s+(\\d+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s" $text -> count ref_least ref_mean ref_latest]} {
      fail "no $clock row at $corner in [file tail $reference]"
      continue
    }
    set theirs "$count $ref_least $ref_mean $ref_latest"
    if {$ours eq $theirs} {
      note "$corner: registers, least, mean and latest ($ours) equal [file tail [file dirname $reference]]/[file tail $reference]"
    } else {
      fail "at $corner the registers, least, mean and latest read $ours here and $theirs in $reference"
    }
  }
}

# Verdict
note ""
if {[llength $failures]} {
  foreach text $failures {
    note "FAIL: $text"
  }
} else {
  note "PASS: every register of $clock has an arrival at both corners, every clock gate is in its group, and no group is empty"
}
close_report
exit [expr {[llength $failures] ? 1 : 0}]
