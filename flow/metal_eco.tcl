# Metal-only ECO: connection changes on the final layout, with every other wire and cell held

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/figures.tcl
source $flow_dir/spares.tcl

set start_time [clock seconds]
set lap_time $start_time
set threads [env_or THREADS 4]
set_thread_count $threads
set platform_dir [required_env PLATFORM_DIR]
set in_def [file normalize [required_env IN_DEF]]
set changes_file [required_env CHANGES]
set out_dir [file normalize [required_env OUT_DIR]]
set work_dir $out_dir/work

proc bare_name {name} {
  string map {\\ ""} $name
}

# Change list
# One change a line, "connect INSTANCE/PIN NET", names as the database prints them. Anything else stops the
# stage, and so does a pin named twice.
proc read_changes {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set changes {}
  set pins {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    if {![regexp {^connect\s+(\S+)/([^/\s]+)\s+(\S+)$} $line -> instance pin net]} {
      error "$path:$number: expected \"connect INSTANCE/PIN NET\", got \"$line\""
    }
    set key [bare_name $instance]/$pin
    if {[dict exists $pins $key]} {
      error "$path:$number: $key is changed twice (line [dict get $pins $key] too)"
    }
    dict set pins $key $number
    lappend changes [list $number $instance $pin $net]
  }
  if {![llength $changes]} {
    error "$path holds no change"
  }
  return $changes
}

# Names as the database prints them, found with or without their escapes
proc name_index {objects} {
  set index {}
  foreach object $objects {
    dict lappend index [bare_name [$object getName]] $object
  }
  return $index
}

proc look_up {index name kind} {
  set key [bare_name $name]
  if {![dict exists $index $key]} {
    return NULL
  }
  set found [dict get $index $key]
  if {[llength $found] > 1} {
    error "$kind $name matches [llength $found] objects of the database"
  }
  return [lindex $found 0]
}

set changes [read_changes $changes_file]

# Routing session
# The router's own incremental route moves wires of neighbouring nets and clock trunks to clear its
# violations, whatever their wire type or dont_touch. This session therefore turns every held net into a
# special net, whose shapes the router takes as fixed, and routes only the changed nets. It runs in a session
# of its own, because a held net cannot be turned back, and hands back its routed DEF.
if {[env_or METAL_ECO_SESSION ""] eq "route"} {
  read_platform_lefs $platform_dir
  read_def $in_def
  set block [ord::get_db_block]
  set instances [name_index [$block getInsts]]
  set nets [name_index [$block getNets]]

  # Changes
  set touched {}
  set applied [open $work_dir/applied.txt w]
  foreach change $changes {
    lassign $change number instance_name pin_name net_name
    set inst [look_up $instances $instance_name instance]
    if {$inst eq "NULL"} {
      error "$changes_file:$number: no instance $instance_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "$changes_file:$number: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
      error "$changes_file:$number: [$inst getName]/$pin_name is a supply pin"
    }
    set net [look_up $nets $net_name net]
    set created 0
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      dict set nets [bare_name $net_name] [list $net]
      set created 1
    }
    if {[$net isSpecial]} {
      error "$changes_file:$number: $net_name is a supply net"
    }
    set old [$iterm getNet]
    set old_name -
    if {$old ne "NULL"} {
      if {$old eq $net} {
        puts $applied [list $number [$inst getName]/$pin_name [$net getName] [$net getName] unchanged]
        continue
      }
      set old_name [$old getName]
      dict set touched $old_name $old
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    puts $applied [list $number [$inst getName]/$pin_name $old_name [$net getName] [expr {$created ? "new" : "existing"}]]
  }
  close $applied

  # Held nets
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set shape_walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special_wire [odb::dbSWire_create $net ROUTED]
      $shape_walker begin $wire
      while {[$shape_walker next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  set channel [open $work_dir/held.txt w]
  puts $channel $held
  close $channel

  # Route of the changed nets
  if {[dict size $touched]} {
    set_routing_layers -signal $signal_layers -clock $cts(trunk_layers)
    global_route
    detailed_route -output_drc $work_dir/route_drc.rpt -verbose 1 -droute_time_limit $route(time_limit)
  }
  write_def $work_dir/routed.def
  set channel [open $work_dir/rerouted.txt w]
  puts $channel [join [lsort [dict keys $touched]] \n]
  close $channel
  exit 0
}

# Report
# Results of an earlier run go first, so that a failed run leaves none behind.
file mkdir $work_dir
foreach name {rxe.def rxe.odb rxe.v rxe_power.v rxe_revision_swapped.v rxe_ss.spef rxe_tt.spef rxe_ff.spef drc_check.rpt} {
  file delete -force $out_dir/$name
}
open_report $out_dir/metal_eco.rpt
note "Metal-only ECO of rxe"
note ""
note "start               $in_def"
note "change list         [file normalize $changes_file], [llength $changes] changes"
note ""

set ::env(METAL_ECO_SESSION) route
file delete -force $work_dir/routed.def $work_dir/applied.txt $work_dir/rerouted.txt $work_dir/held.txt
if {[catch {exec [info nameofexecutable] -exit -no_splash -threads $threads [file join $flow_dir metal_eco.tcl] \
    >& $work_dir/route.log} message]} {
  set channel [open $work_dir/route.log]
  set log [split [string trimright [read $channel]] \n]
  close $channel
  puts [join [lrange $log end-20 end] \n]
  close_report
  error "the routing session failed, see $work_dir/route.log"
}
unset ::env(METAL_ECO_SESSION)

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

set applied [read_lines $work_dir/applied.txt]
set rerouted [read_lines $work_dir/rerouted.txt]
note "changes applied"
foreach line $applied {
  lassign $line number pin old new kind
  if {$kind eq "unchanged"} {
    note "  $pin stays on $new (line $number)"
  } else {
    note "  $pin: $old -> $new[expr {$kind eq "new" ? " (new net)" : ""}]"
  }
}
note ""
note "nets held           [lindex [read_lines $work_dir/held.txt] 0], as fixed shapes while the changed nets route"
note "nets rerouted       [llength $rerouted]"
foreach name $rerouted {
  note "  $name"
}
note ""
lap "routing session"

# DEF records
# A record is an entry of a section (a component, pin, net and so on), keyed by section and name, or a line
# outside the entries. Entries of the writer start with "    - ".
proc def_records {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set records [dict create]
  set section ""
  set key ""
  set entry ""
  set top 0
  foreach line [split $text \n] {
    if {[string range $line 0 5] eq "    - "} {
      if {$key ne ""} {
        dict set records $key $entry
      }
      set name [lindex [split [string range $line 6 end] " "] 0]
      set key [list $section $name]
      set copy 1
      while {[dict exists $records $key]} {
        set key [list $section "$name #[incr copy]"]
      }
      set entry $line
    } elseif {$key ne "" && [string match "      *" $line]} {
      append entry \n $line
    } else {
      if {$key ne ""} {
        dict set records $key $entry
        set key ""
      }
      if {[regexp {^([A-Z]+) [0-9]+ ;$} $line -> name]} {
        set section $name
        dict set records [list count $section] $line
      } else {
        if {[regexp {^END ([A-Z]+)$} $line -> name] && $name eq $section} {
          set section ""
        }
        dict set records [list top [incr top]] $line
      }
    }
  }
  if {$key ne ""} {
    dict set records $key $entry
  }
  return $records
}

proc write_records {records path} {
  set channel [open $path w]
  puts -nonewline $channel [join [dict values $records] \n]
  close $channel
}

# Splice
# The start layout takes the changed nets' entries from the routing session; new nets go at the end of the
# nets. Everything else is the start's text.
set start [def_records $in_def]
set routed [def_records $work_dir/routed.def]

# The changed nets' wiring may only use vias that the start defines.
dict for {key text} $routed {
  if {[lindex $key 0] eq "VIAS" && (![dict exists $start $key] || [dict get $start $key] ne $text)} {
    close_report
    error "the routing session defined the via [lindex $key 1], which the start lacks"
  }
}
set routed_nets {}
set wired_held {}
dict for {key text} $routed {
  if {[lindex $key 0] ne "NETS"} continue
  if {[lindex $key 1] in $rerouted} {
    dict set routed_nets [lindex $key 1] $text
  } elseif {[string first "+ ROUTED" $text] >= 0} {
    lappend wired_held [lindex $key 1]
  }
}
if {[dict size $routed_nets] != [llength $rerouted] || [llength $wired_held]} {
  close_report
  error "the routing session returned [dict size $routed_nets] of [llength $rerouted] changed nets and\
    regular wiring on [llength $wired_held] held nets"
}
set new_nets {}
foreach name $rerouted {
  if {![dict exists $start [list NETS $name]]} {
    lappend new_nets $name
  }
}
set last_net ""
foreach key [dict keys $start] {
  if {[lindex $key 0] eq "NETS"} {
    set last_net $key
  }
}
if {$last_net eq ""} {
  close_report
  error "$in_def has no nets"
}
set spliced [dict create]
dict for {key text} $start {
  if {[lindex $key 0] eq "NETS" && [dict exists $routed_nets [lindex $key 1]]} {
    set text [dict get $routed_nets [lindex $key 1]]
  } elseif {$key eq {count NETS}} {
    regexp {^NETS ([0-9]+) ;$} $text -> count
    set text "NETS [expr {$count + [llength $new_nets]}] ;"
  }
  dict set spliced $key $text
  if {$key eq $last_net} {
    foreach name $new_nets {
      dict set spliced [list NETS $name] [dict get $routed_nets $name]
    }
  }
}
write_records $spliced $work_dir/spliced.def
unset routed spliced
lap "splice"

# Layout after the ECO
read_platform_lefs $platform_dir
read_def $work_dir/spliced.def
set block [ord::get_db_block]
write_def $work_dir/result.def
lap "read"

# Connections against the change list
set instances [name_index [$block getInsts]]
set nets [name_index [$block getNets]]
set misses 0
foreach change $changes {
  lassign $change number instance_name pin_name net_name
  set iterm [[look_up $instances $instance_name instance] findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL" || [bare_name [$net getName]] ne [bare_name $net_name]} {
    note "  line $number: $instance_name/$pin_name is not on $net_name"
    incr misses
  }
}
note "connections         [expr {[llength $changes] - $misses}] of [llength $changes] as the change list asks"

# Comparison with the start
# Every record but the rerouted nets' entries and the net count must be the start's, word for word: the
# components with their master, status, location and orientation, fill included, the pins, the supply
# nets and every other net's connections and wiring.
set result [def_records $work_dir/result.def]
set compared {}
set differing {}
dict for {key text} $start {
  set section [lindex $key 0]
  if {$section eq "NETS" && [lindex $key 1] in $rerouted} continue
  if {$key eq {count NETS}} continue
  dict incr compared $section
  if {![dict exists $result $key] || [dict get $result $key] ne $text} {
    dict lappend differing $section [lindex $key 1]
  }
}
dict for {key text} $result {
  if {![dict exists $start $key] && !([lindex $key 0] eq "NETS" && [lindex $key 1] in $rerouted)} {
    dict lappend differing [lindex $key 0] [lindex $key 1]
  }
}
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  }
}
proc compared_count {section} {
  expr {[dict exists $::compared $section] ? [dict get $::compared $section] : 0}
}
proc differing_count {section} {
  expr {[dict exists $::differing $section] ? [llength [dict get $::differing $section]] : 0}
}
note ""
note "against the start   records  differing"
foreach {section label} {COMPONENTS instances PINS pins SPECIALNETS "supply nets" NETS "held nets" VIAS vias
    BLOCKAGES blockages top "other lines"} {
  note [format "  %-17s %7d  %9d" $label [compared_count $section] [differing_count $section]]
}
note "  instances include $fill fill cells"
set difference_count 0
dict for {section names} $differing {
  incr difference_count [llength $names]
  note "  differing in $section: [join [lrange $names 0 9] {, }][expr {[llength $names] > 10 ? ", ..." : ""}]"
}
if {[compared_count COMPONENTS] == 0 || [compared_count NETS] == 0} {
  note "  no instances or nets to compare"
  set difference_count 1
}

# Pins that moved between the rerouted nets, each of which the change list must name
proc entry_pins {records key} {
  if {![dict exists $records $key]} {
    return {}
  }
  set text [dict get $records $key]
  set pins {}
  foreach {- instance pin} [regexp -all -inline {\( (\S+) (\S+) \)} [string range $text 0 [string first " + " $text]]] {
    lappend pins [bare_name $instance]/$pin
  }
  return $pins
}
set named {}
foreach change $changes {
  lassign $change number instance_name pin_name
  dict set named [bare_name $instance_name]/$pin_name 1
}
set moved {}
foreach name $rerouted {
  set before [entry_pins $start [list NETS $name]]
  set after [entry_pins $result [list NETS $name]]
  foreach pin [concat $before $after] {
    if {($pin in $before) != ($pin in $after)} {
      dict set moved $pin 1
    }
  }
}
set unnamed {}
foreach pin [dict keys $moved] {
  if {![dict exists $named $pin]} {
    lappend unnamed $pin
  }
}
note "pins moved          [dict size $moved], [llength $unnamed] of them not in the change list"
if {[llength $unnamed]} {
  note "  not in the change list: [join $unnamed {, }]"
  incr misses [llength $unnamed]
}

# Rerouted nets by their entries' checksums
note ""
note "rerouted nets, with their pins and the CRC-32 of their entries before and after"
foreach name $rerouted {
  set before "(new)"
  if {[dict exists $start [list NETS $name]]} {
    set before [format %08x [zlib crc32 [dict get $start [list NETS $name]]]]
  }
  set after [format %08x [zlib crc32 [dict get $result [list NETS $name]]]]
  set net [$block findNet $name]
  set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  note [format "  %-8s -> %-8s  %s, %d %s" $before $after $name $pin_count [expr {$pin_count == 1 ? "pin" : "pins"}]]
}
unset start result
lap "comparison"

# Opens on the rerouted nets
# The pieces of each net's wiring, joined where they touch on a layer and through their vias, must form
# one piece that reaches every pin of the net.
proc wire_pieces {net} {
  set pieces {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $pieces
  }
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin $wire
  set group 0
  while {[$walker next $shape]} {
    incr group
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend pieces [list $group [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    } else {
      lappend pieces [list $group [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $pieces
}

proc pin_boxes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        set rect [$box getBox]
        $transform apply $rect
        lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $boxes]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$bterm getName] $boxes]
  }
  return $pins
}

proc touching {a b} {
  lassign $a layer ax1 ay1 ax2 ay2
  lassign $b other bx1 by1 bx2 by2
  expr {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc root_of {parents group} {
  while {[dict get $parents $group] != $group} {
    set group [dict get $parents $group]
  }
  return $group
}

# Returns the faults of a net's wiring: pins that no piece reaches, or the number of separate pieces.
proc open_faults {net} {
  set pieces [wire_pieces $net]
  set pins [pin_boxes $net]
  if {[llength $pins] < 2} {
    return {}
  }
  if {![llength $pieces]} {
    return [list "no wiring for [llength $pins] pins"]
  }
  set parents {}
  foreach piece $pieces {
    dict set parents [lindex $piece 0] [lindex $piece 0]
  }
  set count [llength $pieces]
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $pieces $i]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [lindex $pieces $j]
      if {[touching [lrange $a 1 end] [lrange $b 1 end]]} {
        set root_a [root_of $parents [lindex $a 0]]
        set root_b [root_of $parents [lindex $b 0]]
        if {$root_a != $root_b} {
          dict set parents $root_a $root_b
        }
      }
    }
  }
  set faults {}
  set roots {}
  foreach group [dict keys $parents] {
    dict set roots [root_of $parents $group] 1
  }
  if {[dict size $roots] > 1} {
    lappend faults "[dict size $roots] separate pieces"
  }
  foreach pin $pins {
    lassign $pin name boxes
    set reached 0
    foreach piece $pieces {
      foreach box $boxes {
        if {[touching [lrange $piece 1 end] $box]} {
          set reached 1
          break
        }
      }
      if {$reached} break
    }
    if {!$reached} {
      lappend faults "no wire reaches $name"
    }
  }
  return $faults
}

set open_lines {}
foreach name $rerouted {
  foreach fault [open_faults [$block findNet $name]] {
    lappend open_lines "  $name: $fault"
  }
}
set opens [llength $open_lines]
note ""
note "open faults         $opens on the rerouted nets"
foreach line $open_lines {
  note $line
}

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
set session_violations 0
if {[file exists $work_dir/route_drc.rpt]} {
  foreach line [read_lines $work_dir/route_drc.rpt] {
    if {[string match "violation type:*" $line]} {
      incr session_violations
    }
  }
}
note "                    $session_violations in the routing session"
lap "checks"
if {$misses > 0 || $difference_count > 0 || $opens > 0 || $violations > 0 || $session_violations > 0} {
  close_report
  error "$misses connections against the change list, $difference_count records other than the rerouted nets\
    differ from the start, $opens open faults and [expr {$violations + $session_violations}] router violations,\
    see $out_dir/metal_eco.rpt"
}

# Results
file rename $work_dir/result.def $out_dir/rxe.def
write_db $out_dir/rxe.odb
write_verilog $out_dir/rxe.v
write_verilog -include_pwr_gnd $out_dir/rxe_power.v
lap "database and netlists"

# Parasitics by corner, as the final stage writes them
read_corner_libraries $platform_dir {ss ff}
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]
set_wire_values $platform_dir
foreach corner {ss tt ff} {
  define_process_corner -ext_model_index $final(rcx_model,$corner) $corner
  extract_parasitics -ext_model_file $platform_dir/$route(extraction_rules)
  write_spef $out_dir/rxe_$corner.spef
}
lap "extraction"

# Timing on the written parasitics
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/rxe_$corner.spef
}
note_timing 3
note ""
set failing_ends {}
set failing_count 0
foreach {label delay scene} {"setup at ss" max ss "setup at ff" max ff "hold at ss" min ss "hold at ff" min ff} {
  set count 0
  dict for {clock figures} [slack_by_clock $delay $scene] {
    incr count [lindex $figures 2]
  }
  lappend failing_ends "$count $label"
  incr failing_count $count
}
note "failing ends        [join $failing_ends {, }]"
lap "timing"

# Timing and netlist with every revision pair swapped, as the final stage writes them
set revision_pins [revision_swap]
note ""
note "revision pairs swapped, $revision_pins reader pins moved"
set revision_worst {}
foreach {label delay scene} {"setup at ss" max ss "hold at ss" min ss "hold at ff" min ff} {
  set worst ""
  dict for {clock figures} [slack_by_clock $delay $scene] {
    set slack [lindex $figures 0]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  note [format "%-21s %8.1f ps" $label $worst]
  lappend revision_worst $worst
}
write_verilog $out_dir/rxe_revision_swapped.v
revision_swap
lap "revision swapped"
note "run time            [expr {[clock seconds] - $start_time}] s"
close_report
if {$failing_count > 0} {
  error "timing fails as built: [join $failing_ends {, }] failing ends"
}
if {[tcl::mathfunc::min {*}$revision_worst] < 0} {
  error "timing fails with the revision pairs swapped: [join $revision_worst {, }] ps"
}

