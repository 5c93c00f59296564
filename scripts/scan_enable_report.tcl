# Scan enable tree of the final layout in the shift mode: its buffers by level, and the worst setup and hold
# slack from scan_en into each clock at each corner
# Environment: IN_DB, SDC (the shift mode's), PLATFORM_DIR, SPEF_SS, SPEF_FF, REPORT (file to write). Exits
# with 1 if the tree reaches no scan enable pin, or if a slack is missing or negative.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

set platform_dir [required_env PLATFORM_DIR]
open_report [required_env REPORT]

# Design
read_db [required_env IN_DB]
read_corner_libraries $platform_dir {ss ff}
set ::clock_tree_built 1
read_sdc [required_env SDC]
set_propagated_clock [all_clocks]
set_wire_values $platform_dir
read_spef -corner ss [required_env SPEF_SS]
read_spef -corner ff [required_env SPEF_FF]
set block [ord::get_db_block]
note "Scan enable of rxe in the shift mode, timed on the final parasitics"
note ""

# Tree by level
# A level is the set of buffers and inverters driven by the level before it, starting at the port's net.
set net [$block findNet $scan(enable_port)]
if {$net eq "NULL"} {
  error "no net $scan(enable_port)"
}
set level_nets [list $net]
set level 0
set enable_pins 0
set other_loads {}
note "level  buffers  cells (count)"
while {[llength $level_nets]} {
  set next {}
  set masters {}
  foreach level_net $level_nets {
    foreach iterm [$level_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} {
        dict incr masters $master
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      } elseif {$pin eq "SE"} {
        incr enable_pins
      } else {
        dict incr other_loads "$master/$pin"
      }
    }
  }
  incr level
  if {[llength $next]} {
    set cells {}
    dict for {master count} $masters {
      lappend cells "$master ($count)"
    }
    note [format "%5d  %7d  %s" $level [llength $next] [join $cells ", "]]
  }
  set level_nets $next
}
note ""
note "scan enable pins    $enable_pins"
set loads {}
dict for {load count} $other_loads {
  lappend loads "$load ($count)"
}
note "other loads         [expr {[llength $loads] ? [join $loads {, }] : {none}}]"
if {$enable_pins == 0} {
  close_report
  error "the scan enable tree reaches no SE pin"
}

# Worst slack into each clock
note ""
note "check   corner  clock     worst slack ps  endpoint"
set failed 0
foreach {check delay} {setup max hold min} {
  foreach corner {ss ff} {
    foreach clock {clk reg_clk} {
      set paths [find_timing_paths -from [get_ports $scan(enable_port)] -to [get_clocks $clock] -path_delay $delay \
        -corner $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        note [format "%-7s %-7s %-9s %14s" $check $corner $clock "no path"]
        set failed 1
        continue
      }
      set path [lindex $paths 0]
      set slack [expr {[$path slack] * 1e12}]
      note [format "%-7s %-7s %-9s %14.1f  %s" $check $corner $clock $slack \
        [get_full_name [get_property $path endpoint]]]
      if {$slack < 0} {
        set failed 1
      }
    }
  }
}
close_report
if {$failed} {
  error "a scan enable path is missing or fails, see the report"
}
