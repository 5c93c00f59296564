# Spare cells and revision tie cells of a layout against placement's record and a change list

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

# Change list of a metal-only change: the spares that it names are used, with the nets it gives their pins
set used {}
set used_path [env_or USED ""]
if {$used_path ne ""} {
  set number 0
  foreach line [read_lines $used_path] {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    if {![regexp {^connect\s+(\S+)/([^/\s]+)\s+(\S+)$} $line -> instance pin net]} {
      error "$used_path:$number: unparsed line: $line"
    }
    set instance [plain_name $instance]
    if {[string match "$spare(prefix)*" $instance]} {
      dict set used $instance $pin [plain_name $net]
    }
  }
  puts "change list $used_path: [dict size $used] spare cells used"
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
# A used spare's pins take the list's nets. Under a change list the revision cells' readers are left to the
# revision check below, since the list moves them.
proc with_changes {name figures {apply 1}} {
  global used used_path
  set pins [lindex $figures end]
  if {$apply && [dict exists $used $name]} {
    dict for {pin net} [dict get $used $name] {
      set index [lsearch -glob $pins $pin=*]
      if {$index < 0} {
        set pins [lsort [concat $pins [list $pin=$net]]]
      } else {
        set pins [lreplace $pins $index $index $pin=$net]
      }
    }
  }
  if {$used_path ne ""} {
    set pins [lsearch -all -inline -not -glob $pins readers=*]
  }
  lreplace $figures end end $pins
}
set problems {}
dict for {name figures} $expected {
  if {![dict exists $found $name]} {
    lappend problems "$name removed"
  } elseif {[with_changes $name [dict get $found $name] 0] ne [with_changes $name $figures]} {
    lappend problems "$name is [with_changes $name [dict get $found $name] 0], the record and change list give\
      [with_changes $name $figures]"
  }
}
foreach name [dict keys $used] {
  if {![dict exists $expected $name]} {
    lappend problems "the change list uses $name, which is no spare cell of the record"
  }
}
dict for {name figures} $found {
  if {![dict exists $expected $name]} {
    lappend problems "$name added"
  }
}
verdict unchanged $problems "([dict size $found] cells with their pins, [dict size $used] used as the change list says)"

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
  if {[dict exists $used $name]} {
    # Used: outputs that the list names drive a load, and no other pin left open
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] < 2)} {
        lappend problems "$name/$pin is used but drives no pin"
      } elseif {[$iterm isInputSignal] && $net eq "NULL"} {
        lappend problems "$name/$pin is open"
      }
    }
    continue
  }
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
verdict spare_gates $problems "($gates gates tied, outputs unloaded; [llength [lsearch -all -inline -not -glob [dict keys $used] *_flop]] used)"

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
  set data [plain_name [[[$inst findITerm D] getNet] getName]]
  if {[dict exists $used $name D]} {
    if {$data ne [dict get $used $name D]} {
      lappend problems "$name D is on $data, the change list gives [dict get $used $name D]"
    }
  } elseif {$data ne "${prefix}tie_net"} {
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
verdict spare_flops $problems "($flops flops clocked and chained, [llength [lsearch -all -inline -glob [dict keys $used] *_flop]] of them used, the others with tied data)"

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
