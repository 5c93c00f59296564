# Four-state reset check of the RTL or of a netlist

set project_root [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_root scripts scan_shift_sim.tcl]

proc xcheck_main {design folder} {
  global env master project_root

  if {![info exists env(SIMULATOR)] || [string trim $env(SIMULATOR)] eq ""} {
    error "SIMULATOR names no simulator command"
  }
  set simulator $env(SIMULATOR)

  set started [clock milliseconds]
  file mkdir $folder

  # Design files
  # A folder is taken as RTL with the bench's models of the macros and the clock gate, a file as a
  # netlist with cell models from Liberty.
  if {[file isdirectory $design]} {
    set files [lsort [glob [file join $design *.sv]]]
    set files [concat [lsort [glob [file join $project_root tb models *.sv]]] $files]
    puts "RTL from $design: [llength $files] files"
  } elseif {[file isfile $design]} {
    read_netlist $design
    set cells {}
    foreach inst [array names master] {
      lappend cells $master($inst)
    }
    set files [concat [write_cell_models [lsort -unique $cells] $folder] [list $design]]
    puts "netlist $design: [array size master] cells"
  } else {
    error "no RTL folder or netlist at $design"
  }
  lappend files [file join $project_root tests xcheck xcheck_tb.sv]
  set prepared [clock milliseconds]

  set log [file join $folder xcheck.log]
  set status [catch {exec {*}$simulator {*}$files |& tee $log >@ stdout} message]
  set finished [clock milliseconds]
  set handle [open $log]
  set text [read $handle]
  close $handle
  puts "prepared in [format %.1f [expr {($prepared - $started) / 1000.0}]] s,\
        simulated in [format %.1f [expr {($finished - $prepared) / 1000.0}]] s"

  if {$status != 0 || ![regexp -line {^XCHECK PASS} $text] || [regexp -line {^XCHECK FAIL} $text]} {
    puts stderr "four-state check FAILED on $design (see $log)"
    exit 1
  }
  puts "four-state check passed on $design"
}

if {$argc != 2} {
  puts stderr "usage: SIMULATOR=COMMAND tclsh xcheck.tcl RTL_FOLDER|NETLIST FOLDER"
  exit 2
}
lassign $argv design folder
if {[catch {xcheck_main $design $folder} message]} {
  puts stderr "four-state check FAILED: $message"
  exit 1
}
