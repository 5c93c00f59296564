# Timing, cell and threshold figures shared by the stages after placement

proc lap {step} {
  set now [clock seconds]
  note [format "%-28s %5d s" $step [expr {$now - $::lap_time}]]
  set ::lap_time $now
}

proc end_clock_name {path} {
  set clock [$path target_clk]
  expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}

# Worst slack, total negative slack and failing ends by clock, as a dict of lists
proc slack_by_clock {delay scene} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -corner $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set clock [end_clock_name $path]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $found $clock]} {
      dict set found $clock [list $slack 0.0 0]
    }
    if {$slack < 0} {
      lassign [dict get $found $clock] worst total count
      dict set found $clock [list $worst [expr {$total + $slack}] [incr count]]
    }
  }
  return $found
}

proc note_worst_paths {delay scene count} {
  foreach path [find_timing_paths -path_delay $delay -corner $scene -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    note [format "  %8.1f ps  %s -> %s (%s)" [expr {[$path slack] * 1e12}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [end_clock_name $path]]
  }
}

# Setup at the slow corner, hold at both, by clock
proc note_timing {{paths 5}} {
  foreach {label delay scene} {"setup at ss" max ss "hold at ss" min ss "hold at ff" min ff} {
    note ""
    note [format "%-21s clock     WNS ps    TNS ps   failing ends" $label]
    dict for {clock figures} [slack_by_clock $delay $scene] {
      lassign $figures worst total count
      note [format "                      %-8s %8.1f %9.1f   %d" $clock $worst $total $count]
    }
    note "worst paths"
    note_worst_paths $delay $scene $paths
  }
}

# Cells without macros, taps and fill, their area and the threshold mix
proc note_cells {} {
  set block [ord::get_db_block]
  set counts {}
  set cell_area 0.0
  set used_area 0.0
  set spares 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [master_area $master]
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [$master getName] eq $::tap_master} continue
    if {[string match "$::spare(prefix)*" [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    set flavour LVT
    foreach name $::threshold_flavours {
      if {[string match "*_ASAP7_75t$::threshold_suffix($name)" [$master getName]]} {
        set flavour $name
      }
    }
    dict incr counts $flavour
  }
  set core_box [$block getCoreArea]
  set core_area [expr {[to_microns [$core_box dx]] * [to_microns [$core_box dy]]}]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  note ""
  note "cells               $cells, [format %.1f $cell_area] um2"
  note "spares              $spares, [format %.1f $spare_area] um2"
  note "utilization         [format %.1f [expr {100 * $used_area / $core_area}]] % with the spares"
  foreach flavour $::threshold_flavours {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    note [format "%-20s%d, %.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
}

# Names of all instances, to find the ones that a step adds
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Buffers added since the names were taken, and those of them that drive a macro pin
proc added_buffers {names} {
  set added 0
  set at_macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $names [$inst getName]]} continue
    if {![[$inst getMaster] isBlock] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      incr added
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[[[$iterm getInst] getMaster] isBlock]} {
            incr at_macros
            break
          }
        }
      }
    }
  }
  list $added $at_macros
}
