# Hold repair report: where the hold cells of a layout stand, and what decides hold at their ends
# Environment: IN_DB (database), SDC (layout constraints), PLATFORM_DIR, REPORT (text), CSV (one line for each
# timed scan input and each repaired end), SPEF_SS and SPEF_FF (extracted wires; without them the report
# reads placement estimates and says so), STAGES (optional: "label=DEF ..." of earlier stages, in order,
# to count the hold cells by the stage that added them), SAMPLE (repaired ends printed per class, default 6).
#
# A hold cell is an instance named hold<number>, the name that timing repair gives the cells it adds for
# hold. Cells in a row behind one another form a repair tree from one root net; the tree's class follows the
# pins that it ends on (scan input, register data, scan enable, macro, output port, other logic), and a
# tree on a register's data input is classed further by the start of the worst hold path through it.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/figures.tcl
source $flow_dir/scan.tcl

set_thread_count [env_or THREADS 4]
set platform_dir [required_env PLATFORM_DIR]
read_db [required_env IN_DB]
read_corner_libraries $platform_dir {ss ff}
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]
set_wire_values $platform_dir
set block [ord::get_db_block]
set sample [env_or SAMPLE 6]
open_report [required_env REPORT]
set csv [open [required_env CSV] w]

if {[env_or SPEF_SS ""] ne "" && [env_or SPEF_FF ""] ne ""} {
  read_spef -corner ss $::env(SPEF_SS)
  read_spef -corner ff $::env(SPEF_FF)
  set wires "extracted wires ([file tail $::env(SPEF_SS)], [file tail $::env(SPEF_FF)])"
} else {
  estimate_parasitics -placement
  set wires "placement estimates of the wires (no SPEF given)"
}
note "Hold repair report of [file tail [file dirname $::env(IN_DB)]]/[file tail $::env(IN_DB)]"
note "Timing read: $wires, constraints [file tail $::env(SDC)]."
note ""

proc is_hold_cell {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc base_name {name} {
  regsub -all {\[[0-9]+\]} [plain_name $name] {} name
  regsub {\$_.*$} $name {} name
  return $name
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Kind of a pin that a repair tree ends on
proc sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[is_register $inst]} {
    switch -- $pin {
      SI { return scan_input }
      SE { return scan_enable }
      default { return register_data }
    }
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  if {[string match $::scan(out_buffer) [$master getName]] && [string match "$::scan(out_port)_buffer_*" [$inst getName]]} {
    return scan_output
  }
  return logic
}

# Stage of each hold cell, by the first stage whose DEF names it
set stage_of {}
set stage_labels {}
foreach item [env_or STAGES ""] {
  lassign [split $item =] label def
  lappend stage_labels $label
  set handle [open $def]
  set in_components 0
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$in_components && [regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name] && ![dict exists $stage_of $name]} {
      dict set stage_of $name $label
    }
  }
  close $handle
}

# Repair trees
set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    dict set hold_cells [$inst getName] $inst
  }
}
set trees {}
dict for {name inst} $hold_cells {
  set cell $inst
  for {set step 0} {$step < 256} {incr step} {
    set driver [net_driver [[input_iterm $cell] getNet]]
    if {$driver eq "NULL" || ![is_hold_cell [$driver getInst]]} break
    set cell [$driver getInst]
  }
  set root [[input_iterm $cell] getNet]
  dict lappend trees [$root getName] $name
}

# Sinks of a tree: pins reached from its root through hold cells only
proc tree_sinks {root_name} {
  set block [ord::get_db_block]
  set sinks {}
  set nets {}
  foreach iterm [[$block findNet $root_name] getITerms] {
    if {[$iterm isInputSignal] && [is_hold_cell [$iterm getInst]]} {
      lappend nets [[output_iterm [$iterm getInst]] getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold_cell [$iterm getInst]]} {
        lappend nets [[output_iterm [$iterm getInst]] getNet]
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks "port:[$bterm getName]"
      }
    }
  }
  return $sinks
}

proc iterm_path {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock leaf of a register: the cell that drives its clock pin
proc clock_leaf {inst} {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL"} {
    return "-"
  }
  return [[$driver getInst] getName]
}

# Terms of the worst hold path into a pin at a scene, in ps: a dict
proc hold_terms {pin_name scene} {
  set ::terms_scene $scene
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "no pin $pin_name in the timing graph"
  }
  set ends [find_timing_paths -path_delay min -to $pin -corner $scene]
  if {![llength $ends]} {
    return {}
  }
  return [path_terms [lindex $ends 0]]
}

proc path_terms {end} {
  set points [get_property $end points]
  set start_pin [get_property $end startpoint]
  set start_name [get_full_name $start_pin]
  # With propagated clocks the points begin at the clock source: the launch is the start pin's point.
  set index 0
  while {$index < [llength $points] - 1 && [get_full_name [get_property [lindex $points $index] pin]] ne $start_name} {
    incr index
  }
  set launch [get_property [lindex $points $index] arrival]
  set clk_to_q 0.0
  if {[get_property $start_pin is_port]} {
    set start_kind port
  } else {
    # A register's path starts at its output: the launch is the early clock arrival at its clock pin.
    set start_inst [[ord::get_db_block] findInst [get_full_name [get_property $start_pin instance]]]
    set start_kind [expr {$start_inst ne "NULL" && [[$start_inst getMaster] isBlock] ? "macro" : "register"}]
    set clock_pin [get_pins -quiet "[get_full_name [get_property $start_pin instance]]/[expr {$start_kind eq "macro" ? $::cts(macro_clock_pin) : "CLK"}]"]
    if {$clock_pin eq ""} {
      error "no clock pin at the start $start_name"
    }
    set early [early_clock_arrival $clock_pin $::terms_scene]
    set clk_to_q [expr {$launch - $early}]
    set launch $early
  }
  incr index
  set repair 0.0
  set logic_delay 0.0
  set logic {}
  for {} {$index < [llength $points]} {incr index} {
    set point [lindex $points $index]
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set name [get_full_name [get_property $pin instance]]
    set delay [expr {[get_property $point arrival] - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    if {[regexp {^hold[0-9]+$} $name]} {
      set repair [expr {$repair + $delay}]
    } else {
      set logic_delay [expr {$logic_delay + $delay}]
      lappend logic [get_property [get_property $pin instance] ref_name]
    }
  }
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  set capture [expr {[$end target_clk_arrival] * 1e12}]
  # The reconvergence term is the credit that the shared part of the two clock paths returns, as a
  # negative number in the required time.
  set crpr [expr {[$end check_crpr] * 1e12}]
  set hold_time [expr {[$end margin] * 1e12}]
  set required [expr {[$end data_required_time] * 1e12}]
  set uncertainty [expr {$required - $capture - $hold_time - $crpr}]
  set wire [expr {$arrival - $launch - $clk_to_q - $repair - $logic_delay}]
  dict create start $start_name start_kind $start_kind launch $launch capture $capture crpr $crpr \
    clk_to_q $clk_to_q repair $repair logic $logic_delay cells $logic wire $wire \
    uncertainty $uncertainty hold_time $hold_time slack [expr {[$end slack] * 1e12}]
}

# Early arrival of the rising clock edge at a clock pin, in ps
proc early_clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\([a-z_]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  return $early
}

# Classes
set class_cells {}
set class_trees {}
set class_examples {}
set pair_cells {}
set sink_total 0
set scan_repaired_ends {}
puts $csv "kind,end,start,scene,launch_ps,capture_ps,crpr_ps,clk_to_q_ps,logic_ps,repair_ps,wire_ps,uncertainty_ps,hold_time_ps,slack_ps,slack_without_repair_ps,launch_leaf,capture_leaf,cells"

proc csv_line {kind end terms launch_leaf capture_leaf scene} {
  set without [expr {[dict get $terms slack] - [dict get $terms repair]}]
  puts $::csv [join [list $kind $end [dict get $terms start] $scene \
    {*}[lmap key {launch capture crpr clk_to_q logic repair wire uncertainty hold_time slack} { format %.2f [dict get $terms $key] }] \
    [format %.2f $without] $launch_leaf $capture_leaf [join [dict get $terms cells] " "]] ,]
}

dict for {root names} $trees {
  set sinks [tree_sinks $root]
  set kinds {}
  foreach sink $sinks {
    dict incr kinds [expr {[string match port:* $sink] ? "output_port" : [sink_kind $sink]}]
  }
  set kind [expr {[dict size $kinds] == 1 ? [lindex [dict keys $kinds] 0] : "mixed([join [lsort [dict keys $kinds]] +])"}]
  if {![dict size $kinds]} {
    set kind unloaded
  }
  set class $kind
  if {$kind in {register_data scan_input}} {
    # Worst sink at FF decides the class
    set worst ""
    set worst_terms {}
    foreach sink $sinks {
      set terms [hold_terms [iterm_path $sink] ff]
      if {![llength $terms]} continue
      if {$worst eq "" || [dict get $terms slack] < [dict get $worst_terms slack]} {
        set worst $sink
        set worst_terms $terms
      }
    }
    if {$worst ne ""} {
      set end_inst [$worst getInst]
      set start_name [dict get $worst_terms start]
      set start_inst_name [regsub {/[^/]+$} $start_name {}]
      set start_inst [$block findInst $start_inst_name]
      set launch_leaf [expr {$start_inst ne "NULL" && [is_register $start_inst] ? [clock_leaf $start_inst] : "-"}]
      set capture_leaf [clock_leaf $end_inst]
      csv_line $kind [iterm_path $worst] $worst_terms $launch_leaf $capture_leaf ff
      if {$kind eq "register_data"} {
        set count [llength [dict get $worst_terms cells]]
        set through [expr {$count == 0 ? "no cell" : ($count == 1 ? "one [regsub {_ASAP7.*$} [lindex [dict get $worst_terms cells] 0] {}]" : ($count <= 3 ? "$count cells" : "4 or more cells"))}]
        set class "register_data from [dict get $worst_terms start_kind], through $through"
        dict incr pair_cells "[base_name $start_inst_name] -> [base_name [$end_inst getName]]" [llength $names]
      } else {
        dict lappend scan_repaired_ends [llength $names] [list [iterm_path $worst] $worst_terms $launch_leaf $capture_leaf]
      }
      if {![dict exists $class_examples $class] || [llength [dict get $class_examples $class]] < $::sample} {
        dict lappend class_examples $class [list [iterm_path $worst] $worst_terms [llength $names] $launch_leaf $capture_leaf]
      }
    }
  }
  dict incr class_cells $class [llength $names]
  dict incr class_trees $class
  foreach name $names {
    set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "final"}]
    dict incr stage_class "$stage,$kind"
    dict incr stage_cells $stage
  }
}

# What each hold cell delays: the pins reached from its output through hold cells only. A cell counts at
# scan inputs alone when every pin behind it is a scan input, and as shared when scan inputs and other pins
# are both behind it; the clock is the one of the pins' registers.
proc cell_reach {inst} {
  set kinds {}
  set clocks {}
  set nets [list [[output_iterm $inst] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold_cell $load]} {
        lappend nets [[output_iterm $load] getNet]
        continue
      }
      set kind [sink_kind $iterm]
      dict set kinds [expr {$kind eq "scan_input" ? "scan" : "other"}] 1
      if {[is_register $load] && [$load findITerm CLK] ne "NULL"} {
        dict set clocks [expr {[scan_clock_port $load] eq $::scan(reg_clock) ? $::scan(reg_clock) : $::scan(core_clock)}] 1
      }
    }
    if {[llength [$net getBTerms]]} {
      dict set kinds other 1
    }
  }
  set reach [expr {[dict exists $kinds scan] ? ([dict exists $kinds other] ? "shared" : "scan_only") : "functional"}]
  list $reach [join [lsort [dict keys $clocks]] +]
}
set reach_cells {}
dict for {name inst} $hold_cells {
  dict incr reach_cells [cell_reach $inst]
}

set total [dict size $hold_cells]
note "Hold cells: $total in [dict size $trees] repair trees."
set hold_cells_over 0
if {[env_or HOLD_CELLS_MAX ""] ne ""} {
  if {$total > $::env(HOLD_CELLS_MAX)} {
    note "FAIL: $total hold cells, over the bound of $::env(HOLD_CELLS_MAX)"
    set hold_cells_over 1
  } else {
    note "PASS: $total hold cells, within the bound of $::env(HOLD_CELLS_MAX)"
  }
}
if {[llength $stage_labels]} {
  note ""
  note "By the stage that added them (a cell counts at the first stage whose DEF names it):"
  foreach stage [concat $stage_labels final] {
    if {[dict exists $stage_cells $stage]} {
      note [format "  %-12s %6d" $stage [dict get $stage_cells $stage]]
    }
  }
}
note ""
note "By what each cell delays (cells; scan_only: every pin behind it is a scan input; shared: scan inputs and"
note "other pins; functional: no scan input), and the clock of those pins' registers:"
foreach key [lsort [dict keys $reach_cells]] {
  note [format "  %-40s %6d" [join $key ", "] [dict get $reach_cells $key]]
}
note ""
note "By class (cells, trees):"
foreach class [lsort [dict keys $class_cells]] {
  note [format "  %-60s %6d %6d" $class [dict get $class_cells $class] [dict get $class_trees $class]]
}
note ""
note "Register data: cells by start and end register (bit indexes dropped), largest 25:"
set pairs [lsort -integer -decreasing -stride 2 -index 1 $pair_cells]
foreach {pair count} [lrange $pairs 0 49] {
  note [format "  %6d  %s" $count $pair]
}

# All scan inputs: the terms of each stitch at FF, repaired or not
note ""
note "Scan inputs at FF: every timed SI pin of a scan flop, worst hold path each"
set si_pins {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend si_pins [get_pins -quiet "[$inst getName]/SI"]
  }
}
set rows {}
set ::terms_scene ff
foreach end [find_timing_paths -path_delay min -to $si_pins -corner ff -group_path_count [llength $si_pins] \
    -endpoint_path_count 1] {
  set terms [path_terms $end]
  set end_name [get_full_name [get_property $end endpoint]]
  set end_inst [$block findInst [regsub {/SI$} $end_name {}]]
  set start_inst [$block findInst [regsub {/[^/]+$} [dict get $terms start] {}]]
  set launch_leaf [expr {$start_inst ne "NULL" && [is_register $start_inst] ? [clock_leaf $start_inst] : "-"}]
  set capture_leaf [clock_leaf $end_inst]
  csv_line scan_input_all $end_name $terms $launch_leaf $capture_leaf ff
  lappend rows [list $terms [expr {$launch_leaf eq $capture_leaf}] [dict get $terms start_kind]]
}
set stitches 0
set same_leaf 0
set bins {}
set repaired 0
set repaired_same 0
set need_at_zero 0
foreach row $rows {
  lassign $row terms same kind
  if {$kind ne "register"} continue
  incr stitches
  if {$same} { incr same_leaf }
  set skew [expr {[dict get $terms launch] - [dict get $terms capture] - [dict get $terms crpr]}]
  set fixed [expr {[dict get $terms slack] - [dict get $terms repair] - $skew}]
  if {[dict get $terms repair] > 0} {
    incr repaired
    if {$same} { incr repaired_same }
  }
  if {$fixed < $::route(hold_margin)} { incr need_at_zero }
  set bin [expr {int(floor($skew / 5.0)) * 5}]
  dict incr bins $bin
}
note [format "  stitches from a register            %6d" $stitches]
note [format "  launch and capture on one clock leaf %6d" $same_leaf]
note [format "  stitches with repair on the path    %6d (%d on one leaf)" $repaired $repaired_same]
note [format "  under %2d ps even with no skew        %6d (clock to QN + wire - uncertainty - SI hold time)" $::route(hold_margin) $need_at_zero]
note "  launch minus capture clock arrival, with the reconvergence credit (ps bin: stitches):"
foreach bin [lsort -integer [dict keys $bins]] {
  note [format "    %4d to %4d  %6d" $bin [expr {$bin + 5}] [dict get $bins $bin]]
}

# Mean terms of the stitches
foreach key {launch capture crpr clk_to_q wire repair uncertainty hold_time slack} {
  set sum 0.0
  set n 0
  foreach row $rows {
    lassign $row terms same kind
    if {$kind ne "register"} continue
    set sum [expr {$sum + [dict get $terms $key]}]
    incr n
  }
  if {$n} {
    note [format "  mean %-12s %8.2f ps" $key [expr {$sum / $n}]]
  }
}

note ""
note "Examples by class, worst sink at FF (ps): launch clock, capture clock, CRPR, clock to Q, logic, repair,"
note "wire, uncertainty, hold time, slack; then cells in the tree, launch and capture clock leaves"
dict for {class examples} $class_examples {
  note "  $class"
  foreach example $examples {
    lassign $example end terms count launch_leaf capture_leaf
    note [format "    %s" $end]
    note [format "      %6.1f %6.1f %5.1f %5.1f %5.1f %6.1f %5.1f %5.1f %5.1f %6.1f  %d cells  %s %s" \
      {*}[lmap key {launch capture crpr clk_to_q logic repair wire uncertainty hold_time slack} { dict get $terms $key }] \
      $count $launch_leaf $capture_leaf]
  }
}
close $csv
close_report
exit $hold_cells_over
