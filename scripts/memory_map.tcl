# Memory map of the final layout: each logical memory's macros with their placement, checked against the README
# Environment: DEF (final layout), PLATFORM_DIR, README (the project's README.rst), OUT (CSV to write). Exits with 1
# if a macro of the map is missing or the README's memory map table names other instances, macros or contents.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_platform_lefs [required_env PLATFORM_DIR]
read_def [required_env DEF]

# Contents of each macro by role
array set contents {
  payload_lo "bytes 0 to 15"
  payload_hi "bytes 16 to 31"
  bytecode0  "words 0 to 255"
  bytecode1  "words 256 to 511"
  stack      "choice points"
}
array set logical {
  payload_lo "payload, 256 x 256"
  payload_hi "payload, 256 x 256"
  bytecode0  "bytecode, 512 x 64"
  bytecode1  "bytecode, 512 x 64"
  stack      "stack, 256 x 64"
}

# Map from the layout
set out [required_env OUT]
set channel [open $out w]
puts $channel "logical memory,instance,macro,x um,y um,orientation,contents"
set rows {}
foreach pipe {0 1} {
  foreach {role path master} $memory_map {
    set inst [find_macro $pipe $role]
    lassign [$inst getLocation] x y
    set name [plain_name [$inst getName]]
    puts $channel [format "%s,%s,%s,%.3f,%.3f,%s,%s" "\"$logical($role)\"" $name $master \
      [to_microns $x] [to_microns $y] [$inst getOrient] $contents($role)]
    lappend rows [list [join $path .] $master $contents($role)]
  }
}
close $channel

# The README's table lists each instance below a pipe once
set channel [open [required_env README]]
set text [read $channel]
close $channel
set table {}
foreach line [split $text \n] {
  if {[regexp {``(u_[a-z_0-9.]+)``\s+(fakeram_\S+)\s+(.+?)\s*$} $line -> name master words]} {
    lappend table [list $name $master $words]
  }
}
set expected [lsort -unique $rows]
set found [lsort -unique $table]
if {$expected ne $found} {
  puts "memory map: the README's table differs from the layout"
  puts "  layout: $expected"
  puts "  README: $found"
  exit 1
}
puts "memory map: [llength $rows] macros written to $out, equal to the README's table"
