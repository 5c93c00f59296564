# Directed payload read run at every offset of a row, on an RTL folder or a netlist

set project_root [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_root scripts scan_shift_sim.tcl]

# Registers of each pipe that the bench taps: its bus, the RTL register, the entries of an array and the width
set tapped_registers {
  cm_valid  cm_valid          0 1
  cm_offset cm_offset_plus[0] 0 10
  cm_bytes  cm_bytes          7 8
  ad_valid  ad_valid          0 1
  ad_window ad_window         0 4
  ad_offset ad_offset         0 10
}
set bench_top payload_reads_tb

# A netlist flop is named after its register and bit, with a suffix after a dollar sign for the flop type.
# Scan insertion keeps the name when it swaps the cell.
proc index_flops {} {
  global master flops_of

  array unset flops_of
  foreach inst [array names master] {
    set dollar [string first "\$" $inst]
    if {$dollar > 0} {
      lappend flops_of([string range $inst 0 [expr {$dollar - 1}]]) $inst
    } else {
      lappend flops_of($inst) $inst
    }
  }
}

proc flop_output {register} {
  global master pin_net flops_of bench_top

  if {![info exists flops_of($register)]} {
    error "no instance in the netlist is named after register $register"
  }
  set found $flops_of($register)
  if {[llength $found] > 1} {
    error "register $register matches [llength $found] instances: [join [lsort $found] {, }]"
  }
  set inst [lindex $found 0]
  if {![regexp {^(DFFH|SDFH)} $master($inst)]} {
    error "register $register is $inst of $master($inst), not a rising-edge flop"
  }
  if {[info exists pin_net($inst,QN)]} {
    return "~$bench_top.dut.\\$inst .QN"
  } elseif {[info exists pin_net($inst,Q)]} {
    return "$bench_top.dut.\\$inst .Q"
  }
  error "$inst ($master($inst)) has neither a Q nor a QN pin in the netlist"
}

# Tap module: RTL registers by hierarchical name, or netlist flops bit by bit
proc write_taps {path netlist} {
  global tapped_registers bench_top

  set handle [open $path w]
  puts $handle "module payload_taps ("
  puts $handle "  output logic \[1:0\]            cm_valid,"
  puts $handle "  output logic \[1:0\]\[9:0\]       cm_offset,"
  puts $handle "  output logic \[1:0\]\[6:0\]\[7:0\]  cm_bytes,"
  puts $handle "  output logic \[1:0\]            ad_valid,"
  puts $handle "  output logic \[1:0\]\[3:0\]       ad_window,"
  puts $handle "  output logic \[1:0\]\[9:0\]       ad_offset"
  puts $handle ");"
  set bits 0
  foreach pipe {0 1} {
    foreach {bus register entries width} $tapped_registers {
      set indices [expr {$entries == 0 ? {{}} : [lsearch -all [lrepeat $entries x] x]}]
      foreach entry $indices {
        set target "$bus\[$pipe\]"
        set source "u_pipe$pipe.$register"
        if {$entry ne ""} {
          append target "\[$entry\]"
          append source "\[$entry\]"
        }
        if {!$netlist} {
          puts $handle "  assign $target = $bench_top.dut.$source;"
          continue
        }
        for {set bit 0} {$bit < $width} {incr bit} {
          set flop [expr {$width == 1 ? $source : "$source\[$bit\]"}]
          set bit_target [expr {$width == 1 ? $target : "$target\[$bit\]"}]
          puts $handle "  assign $bit_target = [flop_output $flop];"
          incr bits
        }
      }
    }
  }
  puts $handle "endmodule"
  close $handle
  return $bits
}

proc payload_reads_main {design bench folder} {
  global env master project_root

  if {![info exists env(SIMULATOR)] || [string trim $env(SIMULATOR)] eq ""} {
    error "SIMULATOR names no simulator command"
  }
  if {![file isfile $bench]} {
    error "no bench at $bench"
  }
  set started [clock milliseconds]
  file mkdir $folder
  set taps [file join $folder payload_taps.sv]

  # A folder is RTL with the bench's models of the macros and the clock gate; a file is a netlist with cell
  # models from Liberty.
  if {[file isdirectory $design]} {
    set sources [lsort [glob -nocomplain [file join $design *.sv]]]
    if {[llength $sources] == 0} {
      error "no RTL in $design"
    }
    set files [concat [lsort [glob [file join $project_root tb models *.sv]]] $sources]
    write_taps $taps 0
    puts "RTL in $design: [llength $sources] files"
  } elseif {[file isfile $design]} {
    read_netlist $design
    index_flops
    set cells {}
    foreach inst [array names master] {
      lappend cells $master($inst)
    }
    set files [concat [write_cell_models [lsort -unique $cells] $folder] [list $design]]
    set bits [write_taps $taps 1]
    puts "netlist $design: [array size master] cells, $bits tapped flops"
  } else {
    error "no RTL folder or netlist at $design"
  }
  set files [concat $files [list $taps $bench]]
  set prepared [clock milliseconds]
  puts "prepared in [format %.1f [expr {($prepared - $started) / 1000.0}]] s, simulating"

  set log [file join $folder payload_reads.log]
  set status [catch {exec {*}$env(SIMULATOR) {*}$files |& tee $log >@ stdout} message]
  set finished [clock milliseconds]
  set handle [open $log]
  set text [read $handle]
  close $handle
  puts "simulated in [format %.1f [expr {($finished - $prepared) / 1000.0}]] s"

  if {$status != 0 || ![regexp -line {^PAYLOAD READS PASS} $text] || [regexp -line {^PAYLOAD READS FAIL} $text]} {
    if {![regexp -line {^PAYLOAD READS (PASS|FAIL)} $text]} {
      puts "PAYLOAD READS FAIL, the simulation gave no verdict (exit status $status)"
    }
    puts stderr "payload read run FAILED on $design (see $log)"
    exit 1
  }
  puts "payload read run passed on $design"
}

if {$argc != 3} {
  puts stderr "usage: SIMULATOR=COMMAND tclsh payload_reads.tcl RTL_FOLDER|NETLIST BENCH FOLDER"
  exit 2
}
lassign $argv design bench folder
if {[catch {payload_reads_main $design $bench $folder} message]} {
  puts "PAYLOAD READS FAIL, run not started: $message"
  puts stderr "payload read run FAILED: $message"
  exit 1
}
