# Scan shift simulation through every chain of a netlist

set project_root [file dirname [file dirname [file normalize [info script]]]]

# Netlist reading
# Each cell instance keeps its master and pin nets, and each net remembers the cell output that drives it.
proc read_netlist {path} {
  global master pin_net driver alias ports

  array unset master
  array unset pin_net
  array unset driver
  array unset alias
  set ports {}

  set handle [open $path]
  set text [read $handle]
  close $handle

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$} $statement -> target source]} {
      set alias([string trimleft $target "\\"]) [string trimleft $source "\\"]
      continue
    }
    if {[regexp {^(input|output)\s+(\[[^]]*\]\s*)?(\S+)$} $statement -> direction range name]} {
      lappend ports $name
      continue
    }
    if {![regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> cell name body]} {
      continue
    }
    if {$cell in {module wire input output assign reg}} {
      continue
    }
    set name [string trimleft $name "\\"]
    set master($name) $cell
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set net [string trim [string trimleft [string trim $net] "\\"]]
      set pin_net($name,$pin) $net
      if {$pin in {Y QN Q GCLK L H CON SN}} {
        set driver($net) [list $name $pin]
      }
    }
  }
}

# Walk back from a net through buffers and inverters, and count the inversions
proc trace_back {net} {
  global master pin_net driver alias

  set inversions 0
  for {set step 0} {$step < 1000} {incr step} {
    if {[info exists alias($net)]} {
      set net $alias($net)
      continue
    }
    if {![info exists driver($net)]} {
      break
    }
    lassign $driver($net) inst pin
    if {[regexp {^(BUF|HB)} $master($inst)] && $pin eq "Y"} {
      set net $pin_net($inst,A)
    } elseif {[regexp {^(INV|CKINV)} $master($inst)] && $pin eq "Y"} {
      set net $pin_net($inst,A)
      incr inversions
    } else {
      break
    }
  }
  return [list $net $inversions]
}

# Clock port of a flop, through buffers, inverters and clock gates
proc clock_port {net} {
  global master pin_net driver alias ports

  set inversions 0
  for {set step 0} {$step < 1000} {incr step} {
    if {$net in $ports} {
      return [list $net $inversions]
    }
    if {[info exists alias($net)]} {
      set net $alias($net)
      continue
    }
    if {![info exists driver($net)]} {
      break
    }
    lassign $driver($net) inst pin
    if {[regexp {^(BUF|HB)} $master($inst)]} {
      set net $pin_net($inst,A)
    } elseif {[regexp {^(INV|CKINV)} $master($inst)]} {
      set net $pin_net($inst,A)
      incr inversions
    } elseif {[regexp {^ICG} $master($inst)]} {
      set net $pin_net($inst,CLK)
    } else {
      break
    }
  }
  return [list "" $inversions]
}

# Cell models
# Yosys turns the typical Liberty of all three flavours into models. It leaves out the clock gates,
# which get a latch model here, and cells without pins such as taps, which get empty modules.
proc write_cell_models {netlist_cells folder} {
  global env project_root

  set platform [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "build/platform/asap7"}]
  set libraries {}
  foreach flavour {LVT RVT SLVT} {
    foreach path [lsort [glob -nocomplain [file join $project_root $platform lib NLDM asap7sc7p5t_*_${flavour}_TT_*.lib*]]] {
      if {![string match *FAKE* $path]} {
        lappend libraries $path
      }
    }
  }
  if {[llength $libraries] == 0} {
    error "no typical Liberty under $platform/lib/NLDM: run make platform"
  }

  set commands ""
  foreach path $libraries {
    append commands "read_liberty -ignore_miss_func $path; "
  }
  append commands "write_verilog -noattr [file join $folder cells.v]"
  exec yosys -q -p $commands

  set defined {}
  set handle [open [file join $folder cells.v]]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^module\s+(\w+)} $line -> name]} {
      lappend defined $name
    }
  }
  close $handle

  set macro_models [lsort [glob [file join $project_root tb models fakeram_*.sv]]]
  foreach path $macro_models {
    lappend defined [file rootname [file tail $path]]
  }

  set extra [open [file join $folder cells_extra.v] w]
  set missing {}
  foreach cell [lsort -unique $netlist_cells] {
    if {$cell in $defined} {
      continue
    }
    if {[regexp {^ICGx} $cell]} {
      puts $extra "module $cell (input CLK, input ENA, input SE, output GCLK);"
      puts $extra "  reg enable_latched;"
      puts $extra "  always @(CLK or ENA or SE)"
      puts $extra "    if (!CLK)"
      puts $extra "      enable_latched = ENA | SE;"
      puts $extra "  assign GCLK = CLK & enable_latched;"
      puts $extra "endmodule\n"
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      puts $extra "module $cell ();\nendmodule\n"
    } else {
      lappend missing $cell
    }
  }
  close $extra
  if {[llength $missing] > 0} {
    error "no model for the cells [join $missing {, }]"
  }

  return [concat [list [file join $folder cells.v] [file join $folder cells_extra.v]] $macro_models]
}

proc scan_shift_main {netlist chain_file folder} {
  global env master pin_net project_root

  if {![info exists env(SIMULATOR)] || [string trim $env(SIMULATOR)] eq ""} {
    error "SIMULATOR names no simulator command"
  }
  set simulator $env(SIMULATOR)

  set started [clock milliseconds]
  file mkdir $folder
  read_netlist $netlist
  set cells {}
  foreach inst [array names master] {
    lappend cells $master($inst)
  }
  set cells [lsort -unique $cells]
  puts "netlist $netlist: [array size master] cells"

  # Chains
  set chains {}
  set handle [open $chain_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^chain\s+(\d+)\s+(\d+)\s+(.*)$} $line -> index length names]} {
      error "unparsed line in $chain_file: [string range $line 0 80]"
    }
    set names [regexp -all -inline {\S+} $names]
    if {[llength $names] != $length} {
      error "chain $index: the chain file gives length $length but lists [llength $names] flops"
    }
    dict set chains $index $names
  }
  close $handle
  if {[dict size $chains] == 0} {
    error "no chain in $chain_file"
  }
  set count [dict size $chains]
  foreach index [dict keys $chains] {
    if {$index >= $count} {
      error "chain indices in $chain_file are not 0 to [expr {$count - 1}]"
    }
  }

  # Inversion parity and clock of each stage
  # A stage's parity is the number of inversions from scan_in to its QN, modulo 2. After a flush with
  # zeros each QN equals its parity, and after any pattern it holds the input bit XOR its parity.
  set longest 0
  set notes 0
  foreach index [lsort -integer [dict keys $chains]] {
    set names [dict get $chains $index]
    set length [llength $names]
    set longest [expr {max($longest, $length)}]
    set parity 0
    set previous "scan_in\[$index\]"
    set bits {}
    set clocks {}
    foreach name $names {
      if {![info exists master($name)]} {
        error "chain $index: flop $name is not in the netlist"
      }
      if {![info exists pin_net($name,SI)] || ![info exists pin_net($name,QN)]} {
        error "chain $index: $name ($master($name)) has no SI or QN pin"
      }
      lassign [trace_back $pin_net($name,SI)] source inversions
      if {$source ne $previous} {
        puts "note: chain $index: the scan input of $name comes from $source, not from $previous"
        incr notes
      }
      set parity [expr {($parity + $inversions + 1) % 2}]
      lappend bits $parity
      set previous $pin_net($name,QN)
      lassign [clock_port $pin_net($name,CLK)] port clock_inversions
      if {$port eq "" || $clock_inversions % 2} {
        error "chain $index: the clock of $name does not trace to a clock port without inversion"
      }
      dict set clocks $port 1
    }
    if {[dict size $clocks] != 1} {
      error "chain $index changes clock: [dict keys $clocks]"
    }
    set clock($index) [dict keys $clocks]
    lassign [trace_back "scan_out\[$index\]"] source inversions
    if {$source ne $previous} {
      puts "note: chain $index: scan_out\[$index\] comes from $source, not from the last flop's $previous"
      incr notes
    }
    set out_parity($index) [expr {($parity + $inversions) % 2}]
    set stage_parity($index) [join [lreverse $bits] ""]
    puts "chain $index: $length flops on $clock($index), scan_out parity $out_parity($index)"
  }

  # Chain map for the bench
  set map [open [file join $folder scan_chain_map.sv] w]
  puts $map "`timescale 1ns / 1ps\n"
  puts $map "package scan_chain_map;"
  puts $map "  localparam int CHAINS = $count;"
  puts $map "  localparam int LONGEST = $longest;"
  set lengths {}
  set reg_clock {}
  set out_bits {}
  foreach index [lsort -integer [dict keys $chains]] {
    lappend lengths [llength [dict get $chains $index]]
    set reg_clock "[expr {$clock($index) eq "reg_clk"}]$reg_clock"
    set out_bits "$out_parity($index)$out_bits"
  }
  puts $map "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
  puts $map "  localparam logic \[CHAINS-1:0\] ON_REG_CLK = $count'b$reg_clock;"
  puts $map "  localparam logic \[CHAINS-1:0\] OUT_PARITY = $count'b$out_bits;"
  puts $map "  localparam logic \[CHAINS-1:0\]\[LONGEST-1:0\] STAGE_PARITY = '\{"
  set rows {}
  foreach index [lsort -integer -decreasing [dict keys $chains]] {
    lappend rows "    $longest'b$stage_parity($index)"
  }
  puts $map "[join $rows ",\n"]\n  \};"
  puts $map ""
  puts $map "  function automatic string stage_name(int chain, int stage);"
  puts $map "    case (chain)"
  foreach index [lsort -integer [dict keys $chains]] {
    puts $map "      $index:"
    puts $map "        case (stage)"
    set stage 0
    foreach name [dict get $chains $index] {
      puts $map "          $stage: return \"[string map {\\ \\\\ \" \\\"} $name]\";"
      incr stage
    }
    puts $map "          default: return \"?\";"
    puts $map "        endcase"
  }
  puts $map "      default: return \"?\";"
  puts $map "    endcase"
  puts $map "  endfunction"
  puts $map "endpackage"
  puts $map ""
  puts $map "module scan_chain_taps import scan_chain_map::*; ("
  puts $map "  output logic \[CHAINS-1:0\]\[LONGEST-1:0\] stage"
  puts $map ");"
  foreach index [lsort -integer [dict keys $chains]] {
    set stage 0
    foreach name [dict get $chains $index] {
      puts $map "  assign stage\[$index\]\[$stage\] = scan_shift_tb.dut.\\$name .QN;"
      incr stage
    }
    if {$stage < $longest} {
      puts $map "  assign stage\[$index\]\[LONGEST-1:$stage\] = '0;"
    }
  }
  puts $map "endmodule"
  close $map

  # Simulation
  set files [write_cell_models $cells $folder]
  set files [concat [list [file join $folder scan_chain_map.sv]] $files [list $netlist \
              [file join $project_root tests scan scan_shift_tb.sv]]]
  set prepared [clock milliseconds]
  puts "prepared in [format %.1f [expr {($prepared - $started) / 1000.0}]] s, simulating"

  set log [file join $folder scan_shift.log]
  set status [catch {exec {*}$simulator {*}$files |& tee $log >@ stdout} message]
  set finished [clock milliseconds]
  set handle [open $log]
  set text [read $handle]
  close $handle
  puts "simulated in [format %.1f [expr {($finished - $prepared) / 1000.0}]] s"

  if {$status != 0 || ![regexp -line {^SCAN PASS} $text] || [regexp -line {^SCAN FAIL} $text]} {
    puts stderr "scan shift simulation FAILED on $netlist (see $log)"
    exit 1
  }
  puts "scan shift simulation passed: $count chains, $notes notes"
}

if {[file normalize [info script]] eq [file normalize $argv0]} {
  if {$argc != 3} {
    puts stderr "usage: SIMULATOR=COMMAND tclsh scan_shift_sim.tcl NETLIST CHAIN_FILE FOLDER"
    exit 2
  }
  lassign $argv netlist chain_file folder
  if {[catch {scan_shift_main $netlist $chain_file $folder} message]} {
    puts stderr "scan shift simulation FAILED: $message"
    exit 1
  }
}
