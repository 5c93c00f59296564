# Directed counter freeze run at the edges of a write to 0x000C, on an RTL folder or a netlist

set project_root [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_root scripts scan_shift_sim.tcl]

proc freeze_edges_main {design bench folder} {
  global env master project_root
  if {![info exists env(SIMULATOR)] || [string trim $env(SIMULATOR)] eq ""} {
    error "SIMULATOR names no simulator command"
  }
  file mkdir $folder

  # A folder is RTL with the bench's models of the macros and the clock gate; a file is a netlist with
  # cell models from Liberty, and the bench then probes the netlist's nets (NETLIST defined).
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
