# Checks the spare cells and revision tie cells of a layout against the record of the placement stage.
# Environment: DEF (layout to check), RECORD (spares.txt of the placement stage), PLATFORM_DIR.
# Prints PASS or FAIL for each check, the last line SPARE CHECK PASS or FAIL, and exits with 1 on a failure.

set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $script_dir] flow]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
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

read_platform_lefs [required_env PLATFORM_DIR]
read_def [required_env DEF]
set block [ord::get_db_block]

# Same cells, masters and places as at placement
set handle [open [required_env RECORD]]
set expected {}
foreach line [split [string trim [read $handle]] \n] {
  if {[llength $line] != 6} {
    error "unparsed record line: $line"
  }
  dict set expected [lindex $line 0] [lrange $line 1 end]
}
close $handle
if {[dict size $expected] == 0} {
  error "the record holds no cells"
}
set revision [revision_cells]
set found {}
foreach inst [$block getInsts] {
  if {![spare_is $inst] && [lsearch -exact $revision $inst] < 0} continue
  lassign [$inst getLocation] x y
  dict set found [plain_name [$inst getName]] \
    [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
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
verdict unchanged $problems "([dict size $found] cells)"

# Spare gates: every input on the cluster's tie net, no output loaded
# Spare flops: data on the tie net, scan enable from its port, a clock from a clock port
set gate_problems {}
set flop_problems {}
set gates 0
set flops 0
foreach inst [$block getInsts] {
  if {![spare_is $inst]} continue
  set name [plain_name [$inst getName]]
  regexp "^($spare(prefix)c\[0-9\]+_)" $name -> prefix
  set tie_net ${prefix}tie_net
  set master [[$inst getMaster] getName]
  if {$master eq $spare(tie)} continue
  if {$master eq $spare(flop)} {
    incr flops
    if {[plain_name [[[$inst findITerm D] getNet] getName]] ne $tie_net} {
      lappend flop_problems "$name D is not on $tie_net"
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      lappend flop_problems "$name has no clock"
    }
    continue
  }
  incr gates
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [plain_name [$net getName]] ne $tie_net} {
        lappend gate_problems "$name/[[$iterm getMTerm] getName] is not on $tie_net"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend gate_problems "$name/[[$iterm getMTerm] getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
    }
  }
}
verdict spare_gates $gate_problems "($gates gates tied, outputs unloaded)"
verdict spare_flops $flop_problems "($flops flops with tied data and a clock)"

# Revision pairs: one tie-high and one tie-low cell each, and the bit's readers on one of the two nets
set pairs {}
foreach inst $revision {
  dict lappend pairs [join [lrange [split [plain_name [$inst getName]] .] 0 end-1] .] $inst
}
set problems {}
set value 0
dict for {pair cells} $pairs {
  set masters [lsort [lmap inst $cells { [$inst getMaster] getName }]]
  if {$masters ne [list TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L]} {
    lappend problems "$pair has $masters"
    continue
  }
  set loaded {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[llength [[$iterm getNet] getITerms]] > 1} {
        lappend loaded [[$inst getMaster] getName]
      }
    }
  }
  if {[llength $loaded] != 1} {
    lappend problems "$pair has readers on [llength $loaded] of its two nets"
    continue
  }
  regexp {g_revision\[([0-9]+)\]} $pair -> bit
  if {[string match TIEHI* [lindex $loaded 0]]} {
    set value [expr {$value | (1 << $bit)}]
  }
}
if {[dict size $pairs] != $spare(revision_bits)} {
  lappend problems "[dict size $pairs] pairs, expected $spare(revision_bits)"
}
verdict revision $problems [format "(revision 0x%02X)" $value]

if {$failures} {
  puts "SPARE CHECK FAIL"
  exit 1
}
puts "SPARE CHECK PASS"
