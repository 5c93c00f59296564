# Directed counter freeze run at the edges of a write to 0x000C, on an RTL folder or a netlist

set project_root [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_root scripts scan_shift_sim.tcl]

# Flops that the bench reaches in a netlist: its macro, the RTL register and the pin
set netlist_flops {
  ROW_EVENT_QN   u_counters.engine_events_q[0] QN
  START_EVENT_QN u_counters.pipe_events_q[1]   QN
  ISSUE_EVENT_QN u_counters.pipe_events_q[6]   QN
  STATE_0_QN     u_reg_core.state[0]           QN
  STATE_1_QN     u_reg_core.state[1]           QN
}

# Synthesis names a flop after its register, with a suffix after a dollar sign for the flop type.
# Only DFFHQN and its scan twin SDFH are taken, since the bench relies on QN being inverted.
proc flop_instance {register pin} {
  global master pin_net

  set found {}
  foreach inst [array names master] {
    if {$inst eq $register || [string first "$register\$" $inst] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance in the netlist is named after register $register"
  } elseif {[llength $found] > 1} {
    error "register $register matches [llength $found] instances: [join [lsort $found] {, }]"
  }
  set inst [lindex $found 0]
  if {![regexp {^(DFFHQN|SDFH)x} $master($inst)]} {
    error "register $register is $inst of $master($inst), not a DFFHQN or SDFH flop"
  }
  if {![info exists pin_net($inst,$pin)]} {
    error "$inst ($master($inst)) has no $pin pin in the netlist"
  }
  return $inst
}

proc freeze_edges_main {design bench folder} {
  global env master project_root netlist_flops
  if {![info exists env(SIMULATOR)] || [string trim $env(SIMULATOR)] eq ""} {
    error "SIMULATOR names no simulator command"
  }
  file mkdir $folder

  # A folder is RTL with the bench's models of the macros and the clock gate; a file is a netlist with
  # cell models from Liberty, and the bench then reaches the flops above by instance name (NETLIST defined).
  set mode [file join $folder mode.svh]
  set handle [open $mode w]
  if {[file isdirectory $design]} {
    set files [concat [lsort [glob [file join $project_root tb models *.sv]]] \
                      [lsort [glob [file join $design *.sv]]]]
    puts $handle "// RTL"
  } elseif {[file isfile $design]} {
    read_netlist $design
    set cells {}
    foreach inst [array names master] {
      lappend cells $master($inst)
    }
    set files [concat [write_cell_models [lsort -unique $cells] $folder] [list $design]]
    puts $handle "`define NETLIST"
    foreach {macro register pin} $netlist_flops {
      set inst [flop_instance $register $pin]
      puts "$macro: $inst ($master($inst)) pin $pin"
      puts $handle "`define $macro dut.\\$inst .$pin"
    }
  } else {
    error "no RTL folder or netlist at $design"
  }
  close $handle
  set files [concat [list $mode] $files [list $bench]]

  set log [file join $folder freeze_edges.log]
  set status [catch {exec {*}$env(SIMULATOR) {*}$files |& tee $log >@ stdout} message]
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {$status != 0 || ![regexp -line {^FREEZE EDGES PASS} $text] || [regexp -line {^FREEZE EDGES FAIL} $text]} {
    puts stderr "counter freeze edge run FAILED on $design (see $log)"
    exit 1
  }
  puts "counter freeze edge run passed on $design"
}

if {$argc != 3} {
  puts stderr "usage: SIMULATOR=COMMAND tclsh freeze_edges.tcl RTL_FOLDER|NETLIST BENCH FOLDER"
  exit 2
}
lassign $argv design bench folder
if {[catch {freeze_edges_main $design $bench $folder} message]} {
  puts stderr "counter freeze edge run FAILED: $message"
  exit 1
}
