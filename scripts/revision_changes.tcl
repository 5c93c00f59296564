# Change list that sets the revision number of a final layout through its tie cell pairs
# Environment: DEF (final layout), REVISION (new value, 0 to 255), OUT (change list to write), PLATFORM_DIR.
# Exits with 1 if a pair is missing or a bit's readers are on both cells of its pair.

set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow settings.tcl]
source [file join [file dirname $script_dir] flow common.tcl]

set revision [required_env REVISION]
if {![string is integer -strict $revision] || $revision < 0 || $revision > 255} {
  puts "revision_changes: FAIL, REVISION must be a number from 0 to 255, not \"$revision\""
  exit 1
}
set def_file [required_env DEF]
set out_file [required_env OUT]

read_platform_lefs [required_env PLATFORM_DIR]
read_def $def_file
set block [ord::get_db_block]

set instances {}
foreach inst [$block getInsts] {
  dict lappend instances [string map {\\ ""} [$inst getName]] $inst
}

# Tie cells and their readers
proc tie_cell {name master_prefix} {
  if {![dict exists $::instances $name]} {
    puts "revision_changes: FAIL, no instance $name"
    exit 1
  }
  set inst [dict get $::instances $name]
  if {[llength $inst] != 1 || ![string match $master_prefix* [[$inst getMaster] getName]]} {
    puts "revision_changes: FAIL, $name is not one $master_prefix cell"
    exit 1
  }
  return $inst
}

# Input pins on the net of a tie cell's output, as INSTANCE/PIN. A port on that net cannot be moved.
proc readers {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[llength [$net getBTerms]]} {
    puts "revision_changes: FAIL, net [$net getName] of [$inst getName] reaches a port"
    exit 1
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return $found
}

proc net_name {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# Bits
set bits 8
set present 0
set lines {}
set changed_bits 0
puts [format "%-4s %-8s %-7s %-8s %s" bit present wanted readers "net of the readers"]
for {set bit 0} {$bit < $bits} {incr bit} {
  set prefix "u_reg_port.g_revision\[$bit\].u_bit"
  set high [tie_cell $prefix.u_high TIEHI]
  set low [tie_cell $prefix.u_low TIELO]
  set high_readers [readers $high H]
  set low_readers [readers $low L]
  if {[llength $high_readers] && [llength $low_readers]} {
    puts "revision_changes: FAIL, bit $bit is read from both cells: $high_readers on H, $low_readers on L"
    exit 1
  }
  if {![llength $high_readers] && ![llength $low_readers]} {
    puts "revision_changes: FAIL, bit $bit has no reader on either cell"
    exit 1
  }
  set value [expr {[llength $high_readers] ? 1 : 0}]
  set wanted [expr {($revision >> $bit) & 1}]
  set present [expr {$present | ($value << $bit)}]
  if {$value} {
    lassign [list $high H $high_readers $low L metal_low] from from_pin moved to to_pin suffix
  } else {
    lassign [list $low L $low_readers $high H metal_high] from from_pin moved to to_pin suffix
  }
  puts [format "%-4d %-8d %-7d %-8d %s" $bit $value $wanted [llength $moved] [net_name $from $from_pin]]
  if {$value == $wanted} continue

  # The other cell's output may have no net yet. Its new net is named beside the pair, in the database's form.
  incr changed_bits
  set target [net_name $to $to_pin]
  lappend lines "# bit $bit: $value to $wanted, [llength $moved] [expr {[llength $moved] == 1 ? "reader" : "readers"}] from\
    [$from getName]/$from_pin to [$to getName]/$to_pin"
  if {$target eq ""} {
    set target [string range [$to getName] 0 [string last . [$to getName]]]$suffix
    if {[$block findNet $target] ne "NULL"} {
      puts "revision_changes: FAIL, a net $target exists but is not on [$to getName]/$to_pin"
      exit 1
    }
    lappend lines "connect [$to getName]/$to_pin $target"
  }
  foreach reader $moved {
    lappend lines "connect $reader $target"
  }
}

set channel [open $out_file w]
puts $channel [format "# Revision 0x%02x to 0x%02x of %s, %d bits changed" $present $revision $def_file $changed_bits]
if {[llength $lines]} {
  puts $channel [join $lines \n]
}
close $channel
puts [format "revision_changes: revision 0x%02x to 0x%02x, %d bits changed, %d changes written to %s" \
  $present $revision $changed_bits [llength [lsearch -all $lines connect*]] $out_file]
