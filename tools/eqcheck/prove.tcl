#!/usr/bin/env tclsh
# eqcheck job for a netlist against the RTL reference, run in place

if {[llength $argv] < 7} {
    puts stderr "usage: prove.tcl FOLDER REFERENCE NETLIST STAGES WALL_SECONDS THREADS LIBERTY.."
    puts stderr "STAGES is a folder of synthesis stages, or - for none"
    exit 4
}
lassign $argv folder reference netlist stages wall threads
set libraries [lrange $argv 6 end]

proc real_path {path} {
    return [exec realpath -e $path]
}

proc read_text {path} {
    set in [open $path r]
    set text [read $in]
    close $in
    return $text
}

# Work folder
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder
# with its inputs one folder below.
file mkdir $folder
set folder [real_path $folder]
file delete -force $folder/in $folder/job.yaml $folder/report.json $folder/eqcheck.log
file mkdir $folder/in

# Reference
file copy $reference $folder/in/reference.v
file copy $reference.boxes $folder/in/reference.v.boxes

# Netlist without the scan outputs
# The reference has no scan_out, and the chains drive it only in scan mode, so the port becomes an
# inner wire of the copy.
set text [read_text $netlist]
set header_end [string first ";" $text [string first "module rxe" $text]]
set header [string range $text 0 $header_end]
if {![regsub {,\s*scan_out\s*\)} $header ")" header] && ![regsub {\mscan_out\s*,\s*} $header "" header]} {
    puts stderr "prove.tcl: no scan_out in the port list of $netlist"
    exit 4
}
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {\moutput\s*(\[7:0\])\s*scan_out\s*;} $body {wire \1 scan_out;} body]} {
    puts stderr "prove.tcl: no declaration of scan_out in $netlist"
    exit 4
}
set out [open $folder/in/netlist.v w]
puts -nonewline $out $header$body
close $out

# Values that the RTL leaves open
# Where the reference holds x (a read past the end of an array, say), the netlist may take any value
# there, so such findings turn golden_x to dont_care. The findings stand beside the reference.
set findings [file rootname $reference].findings
set open_values {}
foreach line [split [read_text $findings] "\n"] {
    if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} {
        lappend open_values $line
    }
}
set golden_x free
if {[llength $open_values]} {
    set golden_x dont_care
    puts "prove.tcl: golden_x dont_care, for [llength $open_values] findings of the reference:"
    foreach line $open_values { puts "  $line" }
}

# Hints
set hints {}
if {$stages ne "-"} {
    file copy $stages $folder/in/stages
    set hints "\nhints: \['in/stages'\]"
}

# Job
# Two clocks need control_rule off, so glitches and crossings are left to the crossing check. Scan
# and the test bypass are held off, as in functional mode.
set liberty [join [lmap library $libraries { format "'%s'" [real_path $library] }] ", "]
set job [open $folder/job.yaml w]
puts $job "input_paths:
  - \['in/reference.v', 'in/reference.v.boxes'\]
  - \['in/netlist.v', 'in/reference.v.boxes'\]
verilog_design1_top: 'rxe'
verilog_design2_top: 'rxe'
liberty_files: \[$liberty\]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: \['clk', 'reg_clk'\]
control_rule: off
constants: {scan_en: 0, test_mode: 0}$hints
budget_wall_s: $wall
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'"
close $job

# Proof
cd $folder
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status == 0} {
    puts "prove.tcl: equivalent ($folder)"
    exit 0
}
set code [lindex [dict get $options -errorcode] 2]
if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
    puts stderr "prove.tcl: eqcheck did not run: $message"
    exit 5
}
puts stderr "prove.tcl: eqcheck ended with $code ($folder/eqcheck.log)"
exit $code
