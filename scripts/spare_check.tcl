# Checks the spare cells and revision tie cells of a layout against the record that placement wrote when it
# placed them.
# Environment: DEF (layout to check), RECORD (spares.txt of the placement stage), CHAINS (chain file),
# REVISION (the revision that the readers must give, from the RTL), PLATFORM_DIR.
# Prints PASS or FAIL for each check, the last line SPARE CHECK PASS or FAIL, and exits with 1 on a failure.

set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $script_dir] flow]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

set failures 0
proc verdict {name problems {figure ""}} {
  global failures
  if {[llength $problems]} {
    incr failures
    foreach problem [lrange $problems 0 19] {
      puts "FAIL $name: $problem"
    }
    if {[llength $problems] > 20} {
      puts "FAIL $name: [expr {[llength $problems] - 20}] more"
    }
  } else {
    puts "PASS $name $figure"
  }
}

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

set revision_expected [required_env REVISION]
if {![string is integer -strict $revision_expected]} {
  error "REVISION is not a number: $revision_expected"
}
read_platform_lefs [required_env PLATFORM_DIR]
read_def [required_env DEF]
set block [ord::get_db_block]

# Same cells, masters, places and nets as when placement put them down
set expected {}
foreach line [read_lines [required_env RECORD]] {
  if {[llength $line] != 7} {
    error "unparsed record line: $line"
  }
  dict set expected [lindex $line 0] [lrange $line 1 end]
}
if {[dict size $expected] == 0} {
  error "the record holds no cells"
}
set now_path [file join [file dirname [required_env DEF]] spares_now.txt]
spare_record $now_path
set found {}
foreach line [read_lines $now_path] {
  dict set found [lindex $line 0] [lrange $line 1 end]
}
set problems {}
dict for {name figures} $expected {
  if {![dict exists $found $name]} {
    lappend problems "$name removed"
  } elseif {[dict get $found $name] ne $figures} {
    lappend problems "$name was $figures, is [dict get $found $name]"
  }
}
dict for {name figures} $found {
  if {![dict exists $expected $name]} {
    lappend problems "$name added"
  }
}
verdict unchanged $problems "([dict size $found] cells with their pins)"

# Spare gates: every input on the cluster's tie net, no output loaded
set problems {}
set gates 0
foreach inst [$block getInsts] {
  if {![spare_is $inst] || [string match SDF* [[$inst getMaster] getName]]} continue
  set name [plain_name [$inst getName]]
  if {![regexp "^($spare(prefix)c\[0-9\]+_)" $name -> prefix]} {
    lappend problems "$name is named outside any cluster"
    continue
  }
  if {[[$inst getMaster] getName] eq $spare(tie)} continue
  incr gates
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [plain_name [$net getName]] ne "${prefix}tie_net"} {
        lappend problems "$name/[[$iterm getMTerm] getName] is not on ${prefix}tie_net"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend problems "$name/[[$iterm getMTerm] getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
    }
  }
}
verdict spare_gates $problems "($gates gates tied, outputs unloaded)"

# Spare flops: data on the tie net, scan enable from its port, a clock from a clock port, and a place in a
# chain of that clock
set chained {}
set chain_clock {}
foreach line [read_lines [required_env CHAINS]] {
  if {![regexp {^chain ([0-9]+) ([0-9]+) (.*)$} $line -> index count names]} {
    error "unparsed chain line: [string range $line 0 60]"
  }
  foreach name $names {
    dict set chained $name $index
  }
}
set problems {}
set flops 0
foreach inst [$block getInsts] {
  if {![spare_is $inst] || ![string match SDF* [[$inst getMaster] getName]]} continue
  incr flops
  set name [plain_name [$inst getName]]
  regexp "^($spare(prefix)c\[0-9\]+_)" $name -> prefix
  if {[plain_name [[[$inst findITerm D] getNet] getName]] ne "${prefix}tie_net"} {
    lappend problems "$name D is not on ${prefix}tie_net"
  }
  if {[scan_source [scan_pin_net $inst SE]] ne [list port $scan(enable_port)]} {
    lappend problems "$name SE does not come from $scan(enable_port)"
  }
  set clock [scan_clock_port $inst]
  if {$clock ni [list $scan(core_clock) $scan(reg_clock)]} {
    lappend problems "$name has no clock from a clock port"
  }
  if {![dict exists $chained $name]} {
    lappend problems "$name is in no scan chain"
  } elseif {($clock eq $scan(reg_clock)) != ([dict get $chained $name] == $scan(chains) - 1)} {
    lappend problems "$name on $clock sits in chain [dict get $chained $name]"
  }
}
verdict spare_flops $problems "($flops flops with tied data, clocked and chained)"

# Revision: the readers of each bit on one cell of its pair, giving the RTL's revision
set problems {}
set value 0
dict for {pair cells} [revision_pairs] {
  lassign $cells high low
  set on_high [llength [revision_readers [revision_output_net $high]]]
  set on_low [llength [revision_readers [revision_output_net $low]]]
  if {($on_high > 0) == ($on_low > 0)} {
    lappend problems "$pair has $on_high readers on its tie-high cell and $on_low on its tie-low cell"
    continue
  }
  regexp {g_revision\[([0-9]+)\]} $pair -> bit
  if {$on_high} {
    set value [expr {$value | (1 << $bit)}]
  }
}
if {$value != $revision_expected} {
  lappend problems [format "the tie cells give revision 0x%02X, the RTL 0x%02X" $value $revision_expected]
}
verdict revision $problems [format "(revision 0x%02X)" $value]

if {$failures} {
  puts "SPARE CHECK FAIL"
  exit 1
}
puts "SPARE CHECK PASS"
