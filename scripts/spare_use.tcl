# Used spare cells of a metal-only change: distance and added delay against the plan's budget
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

# The plan's section "Spare cells and metal-only changes": an x1 gate gives about 5 ps per fF at SS and a wire
# about 0.173 fF per um, and the two wires of a spare stage get 60 ps.
set ps_per_ff 5.0
set ff_per_um 0.173
set budget 60.0

# Change list: pins by instance, and the nets that it names
set listed {}
set number 0
set handle [open [required_env CHANGES]]
foreach line [split [read $handle] \n] {
  incr number
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} continue
  if {![regexp {^connect\s+(\S+)/([^/\s]+)\s+(\S+)$} $line -> instance pin net]} {
    error "[required_env CHANGES]:$number: unparsed line: $line"
  }
  lappend listed [list [plain_name $instance] $pin [plain_name $net]]
}
close $handle

read_db [required_env IN_DB]
read_corner_libraries [required_env PLATFORM_DIR] {ss}
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]
read_spef [required_env SPEF]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Pins of the worst setup path through a pin, with the delay and arrival time of each
proc path_points {pin} {
  sta::redirect_string_begin
  report_checks -through [get_pins $pin] -path_delay max -digits 2 -fields {input_pins}
  set text [sta::redirect_string_end]
  set points {}
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} break
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> delay time name]} {
      dict set points $name [list $delay $time]
    }
  }
  return $points
}

proc sta_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc bare {name} {
  string map {\\ ""} $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net's routed length in um, and the delay of its driver's arc on the worst path through its output
proc net_figures {net} {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($::units)}]
  set delay -
  set driver [driver_of $net]
  if {$driver ne ""} {
    set points [path_points [sta_pin $driver]]
    set key [bare [sta_pin $driver]]
    if {[dict exists $points $key]} {
      set delay [lindex [dict get $points $key] 0]
    }
  }
  list $length $delay
}

# With START_OUT the script writes these figures for the start layout, for every net that the change list
# names or takes a pin from.
if {[env_or START_OUT ""] ne ""} {
  set nets {}
  foreach entry $listed {
    lassign $entry instance pin net
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      error "no instance $instance in the start layout"
    }
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL"} {
      dict set nets [plain_name [$old getName]] $old
    }
    set named [$block findNet $net]
    if {$named ne "NULL"} {
      dict set nets $net $named
    }
  }
  set handle [open $::env(START_OUT) w]
  dict for {name net} $nets {
    puts $handle [list $name {*}[net_figures $net]]
  }
  close $handle
  exit 0
}

set start {}
set handle [open [required_env START_FIGURES]]
foreach line [split [string trim [read $handle]] \n] {
  dict set start [lindex $line 0] [lrange $line 1 end]
}
close $handle

set used {}
set new_loads {}
foreach entry $listed {
  lassign $entry instance pin net
  if {[string match "$spare(prefix)*" $instance]} {
    dict set used $instance 1
  }
  dict lappend new_loads $net $instance/$pin
}
if {![dict size $used]} {
  error "the change list uses no spare cell"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# The delay that the change adds to a net's driver: measured against the start where the net was there and
# driven by the same pin, else estimated from the wire that the change added
proc driver_added {net} {
  set name [plain_name [$net getName]]
  lassign [net_figures $net] length delay
  if {[dict exists $::start $name]} {
    lassign [dict get $::start $name] before_length before_delay
    if {$delay ne "-" && $before_delay ne "-"} {
      return [list [expr {max(0.0, $delay - $before_delay)}] measured [expr {max(0.0, $length - $before_length)}]]
    }
    set length [expr {max(0.0, $length - $before_length)}]
  }
  list [expr {$length * $::ff_per_um * $::ps_per_ff}] estimated $length
}

open_report [required_env REPORT]
note "Used spare cells of the metal-only change, SS, worst setup paths, functional constraints"
note "distance: to the driver of each input and to the loads that the change gave the output, the farthest;"
note "wire: routed length that the change added; rc: wire delay from driver to pin on the worst path;"
note "drive: what the change added to the driver's delay, measured against the start layout (m) or, on a new"
note "net, [format %.0f $ps_per_ff] ps/fF times [format %.3f $ff_per_um] fF/um of added wire (e). Total: the worst input and the output"
note "(rc and drive each), against the plan's budget of [format %.0f $budget] ps for the two wires of a spare stage."
note ""
note [format "%-20s %-20s %7s %7s %7s %9s %8s %7s" spare cell "dist um" "wire um" "rc ps" "drive ps" "total ps" budget]
set over 0
set unread 0
dict for {name -} $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set far 0.0
  set length 0.0
  set worst_input 0.0
  set output 0.0
  set kinds {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [string match "$spare(prefix)*tie_net" [plain_name [$net getName]]]} continue
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {SI SE CLK}} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    if {[$iterm isInputSignal]} {
      set far [expr {max($far, [distance $inst [$driver getInst]])}]
      set loads [list $iterm]
    } else {
      set named [expr {[dict exists $new_loads [plain_name [$net getName]]] ? [dict get $new_loads [plain_name [$net getName]]] : {}}]
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        if {"[plain_name [[$load getInst] getName]]/[[$load getMTerm] getName]" in $named} {
          lappend loads $load
          set far [expr {max($far, [distance $inst [$load getInst]])}]
        }
      }
    }
    set rc ""
    foreach load $loads {
      set points [path_points [sta_pin $load]]
      set from [bare [sta_pin $driver]]
      set to [bare [sta_pin $load]]
      if {![dict exists $points $from] || ![dict exists $points $to]} {
        incr unread
        note "  no timed path from $from to $to"
        continue
      }
      set delay [expr {[lindex [dict get $points $to] 1] - [lindex [dict get $points $from] 1]}]
      if {$rc eq "" || $delay > $rc} {
        set rc $delay
      }
    }
    if {$rc eq ""} continue
    lassign [driver_added $net] drive kind added
    set length [expr {$length + $added}]
    lappend kinds [string index $kind 0]
    set total [expr {$rc + $drive}]
    if {[$iterm isOutputSignal]} {
      set output $total
      set output_figures [list $rc $drive]
    } elseif {$total > $worst_input} {
      set worst_input $total
      set input_figures [list $rc $drive]
    }
  }
  set rc [expr {([info exists input_figures] ? [lindex $input_figures 0] : 0) + ([info exists output_figures] ? [lindex $output_figures 0] : 0)}]
  set drive [expr {([info exists input_figures] ? [lindex $input_figures 1] : 0) + ([info exists output_figures] ? [lindex $output_figures 1] : 0)}]
  unset -nocomplain input_figures output_figures
  set total [expr {$worst_input + $output}]
  set verdict [expr {$total <= $budget ? "within" : "OVER"}]
  if {$total > $budget} {
    incr over
  }
  note [format "%-20s %-20s %7.1f %7.1f %7.1f %7.1f %s %8.1f %7s" $name [[$inst getMaster] getName] $far $length $rc $drive \
    [join [lsort -unique $kinds] ""] $total $verdict]
}
note ""
note "[dict size $used] spare cells used, $over over the budget, $unread wires without a timed path"
close_report
