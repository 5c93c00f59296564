# Used spare cells of a metal-only change: distance, load and added delay against the plan's budget
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

# With LENGTHS_OUT the script only writes every net's routed length, for the start layout in DEF.
if {[env_or LENGTHS_OUT ""] ne ""} {
  read_platform_lefs [required_env PLATFORM_DIR]
  read_def [required_env DEF]
  set block [ord::get_db_block]
  set handle [open $::env(LENGTHS_OUT) w]
  foreach net [$block getNets] {
    set wire [$net getWire]
    puts $handle [list [plain_name [$net getName]] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]]
  }
  close $handle
  exit 0
}

read_db [required_env IN_DB]
read_corner_libraries [required_env PLATFORM_DIR] {ss}
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]
read_spef [required_env SPEF]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The plan's section "Spare cells and metal-only changes": an x1 gate gives about 5 ps per fF at SS and a wire
# about 0.173 fF per um, and the two wires of a spare stage get 60 ps.
set ps_per_ff 5.0
set ff_per_um 0.173
set budget 60.0

# Spares that the change list names
set used {}
set number 0
set handle [open [required_env CHANGES]]
foreach line [split [read $handle] \n] {
  incr number
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} continue
  if {![regexp {^connect\s+(\S+)/([^/\s]+)\s+(\S+)$} $line -> instance pin net]} {
    error "[required_env CHANGES]:$number: unparsed line: $line"
  }
  if {[string match "$spare(prefix)*" [plain_name $instance]]} {
    dict set used [plain_name $instance] 1
  }
}
close $handle
if {![dict size $used]} {
  error "the change list uses no spare cell"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {($::units == 0) ? 0 : ([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

# Routed length that the change added to a net
set start_lengths {}
set handle [open [required_env START_LENGTHS]]
foreach line [split [string trim [read $handle]] \n] {
  dict set start_lengths [lindex $line 0] [lindex $line 1]
}
close $handle
proc added_length {net} {
  set wire [$net getWire]
  set now [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set name [plain_name [$net getName]]
  set before [expr {[dict exists $::start_lengths $name] ? [dict get $::start_lengths $name] : 0}]
  expr {max(0, $now - $before) / double($::units)}
}

# Arrival times of the pins on the worst setup path through a pin, from the timer's report
proc path_points {pin} {
  sta::redirect_string_begin
  report_checks -through [get_pins $pin] -path_delay max -digits 2 -fields {input_pins}
  set text [sta::redirect_string_end]
  set points {}
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} break
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> delay time name]} {
      dict set points $name $time
    }
  }
  return $points
}

proc arrival_at {points pin} {
  set pin [string map {\\ ""} $pin]
  if {[dict exists $points $pin]} {
    return [dict get $points $pin]
  }
  return ""
}

# Wire delay from a net's driver to one of its loads on the worst path through the load
proc wire_delay {driver load} {
  set points [path_points $load]
  set from [arrival_at $points $driver]
  set to [arrival_at $points $load]
  if {$from eq "" || $to eq ""} {
    return ""
  }
  expr {$to - $from}
}

proc pin_name {iterm} {
  return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

open_report [required_env REPORT]
note "Used spare cells of the metal-only change, SS, worst setup paths, functional constraints"
note "distance: to the farthest other cell on the spare's nets; wire: routed length that the change added to the"
note "spare's nets; rc: the wires' delays on the worst paths through the spare (the worst input and the output);"
note "load: [format %.0f $ps_per_ff] ps/fF times [format %.3f $ff_per_um] fF/um of added wire, for the drivers; the sum against the budget of [format %.0f $budget] ps"
note ""
note [format "%-22s %-20s %8s %8s %8s %8s %8s %6s" spare cell "dist um" "wire um" "rc ps" "load ps" "total ps" budget]
set over 0
set unread 0
dict for {name -} $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  lassign [centre $inst] x y
  set distance 0.0
  set length 0.0
  set worst_input {0.0 0.0}
  set output {0.0 0.0}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [string match "$spare(prefix)*tie_net" [plain_name [$net getName]]]} continue
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {SI SE CLK}} continue
    set added [added_length $net]
    set length [expr {$length + $added}]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
      if {[$other getInst] eq $inst} continue
      lassign [centre [$other getInst]] ox oy
      set distance [expr {max($distance, abs($ox - $x) + abs($oy - $y))}]
    }
    if {$driver eq ""} continue
    # Input: the wire from the driver to this pin; output: the worst wire to its loads
    set loads [expr {[$iterm isInputSignal] ? [list $iterm] : [lsearch -all -inline -not -exact [$net getITerms] $iterm]}]
    set worst ""
    foreach load $loads {
      if {[$load isOutputSignal]} continue
      set delay [wire_delay [sta_pin $driver] [sta_pin $load]]
      if {$delay eq ""} {
        incr unread
        note "  no timed path from [pin_name $driver] to [pin_name $load]"
        continue
      }
      if {$worst eq "" || $delay > $worst} {
        set worst $delay
      }
    }
    if {$worst eq ""} continue
    set figures [list $worst [expr {$added * $ff_per_um * $ps_per_ff}]]
    if {[$iterm isOutputSignal]} {
      set output $figures
    } elseif {[tcl::mathop::+ {*}$figures] > [tcl::mathop::+ {*}$worst_input]} {
      set worst_input $figures
    }
  }
  set rc [expr {[lindex $worst_input 0] + [lindex $output 0]}]
  set load [expr {[lindex $worst_input 1] + [lindex $output 1]}]
  set total [expr {$rc + $load}]
  set verdict [expr {$total <= $budget ? "within" : "OVER"}]
  if {$total > $budget} {
    incr over
  }
  note [format "%-22s %-20s %8.1f %8.1f %8.1f %8.1f %8.1f %6s" $name [[$inst getMaster] getName] $distance $length $rc $load $total $verdict]
}
note ""
note "[dict size $used] spare cells used, $over over the budget, $unread wires without a timed path"
close_report
