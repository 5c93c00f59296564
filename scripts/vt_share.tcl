# Share of the layout's cells by threshold flavour, held to the SLVT cap.
# Environment: DEF (layout), PLATFORM_DIR. Taps, fillers and macros are not counted. Exits with 1 above the cap.

set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow settings.tcl]
source [file join [file dirname $script_dir] flow common.tcl]

read_platform_lefs [required_env PLATFORM_DIR]
read_def [required_env DEF]

set counts {}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set flavour ""
  foreach name $threshold_flavours {
    if {[string match "*$threshold_suffix($name)" [$master getName]]} {
      set flavour $name
    }
  }
  if {$flavour eq ""} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavour
}

set total [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$total == 0} {
  puts "vt_share: FAIL, no cells counted"
  exit 1
}
puts [format "%-6s %8s %7s" flavour cells share]
foreach name $threshold_flavours {
  set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  set share($name) [expr {100.0 * $count / $total}]
  puts [format "%-6s %8d %6.1f%%" $name $count $share($name)]
}
puts [format "%-6s %8d" total $total]

if {[llength $unknown]} {
  puts "vt_share: FAIL, [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
  exit 1
}
if {$share(SLVT) > $slvt_cap_pct} {
  puts "vt_share: FAIL, SLVT is [format %.1f $share(SLVT)] % of the cells, over the cap of $slvt_cap_pct %"
  exit 1
}
puts "vt_share: PASS, SLVT is [format %.1f $share(SLVT)] % of the cells, within $slvt_cap_pct %"
