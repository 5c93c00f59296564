# Spare cells and revision tie cells

proc spare_is {inst} {
  string match "$::spare(prefix)*" [$inst getName]
}

proc revision_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare(revision_pattern) [plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Free stretches of the rows
# Each row piece gets the intervals that fixed cells, blockages, the excluded boxes and the spares already
# placed take. Coordinates are in database units.
proc spare_rows_init {excluded} {
  set block [ord::get_db_block]
  set ::spare_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    dict set ::spare_rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $site_width [$row getOrient] {}]
  }
  set boxes $excluded
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} && ![spare_is $inst]} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    spare_rows_block {*}$box
  }
}

proc spare_rows_block {lx ly ux uy} {
  dict for {row entry} $::spare_rows {
    lassign $entry row_lx row_ly row_ux row_uy site_width orient taken
    if {$uy <= $row_ly || $ly >= $row_uy || $ux <= $row_lx || $lx >= $row_ux} continue
    lappend taken [list $lx $ux]
    dict set ::spare_rows $row [list $row_lx $row_ly $row_ux $row_uy $site_width $orient $taken]
  }
}

# Nearest free slot of a width to a point, within a reach, as {row x y orient}, or an empty list
proc spare_slot {x y width reach} {
  set best {}
  set best_distance $reach
  dict for {row entry} $::spare_rows {
    lassign $entry row_lx row_ly row_ux row_uy site_width orient taken
    set dy [expr {abs($row_ly - $y)}]
    if {$dy >= $best_distance} continue
    set candidates [list [expr {$row_lx + round(double($x - $row_lx) / $site_width) * $site_width}]]
    foreach interval $taken {
      lassign $interval lx ux
      lappend candidates [expr {$row_lx + int(ceil(double($ux - $row_lx) / $site_width)) * $site_width}]
      lappend candidates [expr {$row_lx + int(floor(double($lx - $width - $row_lx) / $site_width)) * $site_width}]
    }
    foreach start $candidates {
      if {$start < $row_lx || $start + $width > $row_ux} continue
      set distance [expr {abs($start - $x) + $dy}]
      if {$distance >= $best_distance} continue
      set free 1
      foreach interval $taken {
        lassign $interval lx ux
        if {$start < $ux && $start + $width > $lx} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $row $start $row_ly $orient]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc spare_place {inst x y reach} {
  set master [$inst getMaster]
  set slot [spare_slot $x $y [$master getWidth] $reach]
  if {![llength $slot]} {
    return 0
  }
  lassign $slot row start row_y orient
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus FIRM
  spare_rows_block $start $row_y [expr {$start + [$master getWidth]}] [expr {$row_y + [$master getHeight]}]
  return 1
}

# Boxes kept free of spares: every macro with its halo, and the pin band in front of its pins, which
# carries the macro's own wires
proc spare_excluded_boxes {} {
  set boxes {}
  set halo [to_dbu $::floorplan(halo)]
  set band [to_dbu [expr {$::floorplan(halo) + $::floorplan(pin_band)}]]
  foreach inst [block_instances] {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $halo}]
    set ux [expr {[$box xMax] + $halo}]
    if {[$inst getOrient] eq "MY"} {
      set ux [expr {[$box xMax] + $band}]
    } else {
      set lx [expr {[$box xMin] - $band}]
    }
    lappend boxes [list $lx [expr {[$box yMin] - $halo}] $ux [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# Cluster points
# The base grid covers the core at the spare pitch. Control registers add points on a finer grid: each
# cell of it that holds enough of them gets a point at their centre, unless a point is already near.
proc spare_points {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [to_dbu $::spare(pitch)]
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      lappend points [list $x $y base]
    }
  }

  set fine [to_dbu $::spare(control_pitch)]
  set bins {}
  foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    set control 0
    foreach pattern $::spare(control_patterns) {
      if {[string match $pattern $name]} {
        set control 1
        break
      }
    }
    if {!$control || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set key [list [expr {($x - [$core xMin]) / $fine}] [expr {($y - [$core yMin]) / $fine}]]
    dict lappend bins $key [list $x $y]
  }
  foreach key [lsort -dictionary [dict keys $bins]] {
    set members [dict get $bins $key]
    if {[llength $members] < $::spare(control_flops)} continue
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set near 0
    foreach point $points {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $fine} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend points [list $x $y control]
    }
  }

  # The units that a change in the register logic touches most get clusters beside the centre of their
  # registers until that many points lie within half the fine pitch of it, so that a cluster's cells, which
  # spread a few microns round their point, stay within the fine pitch that the check after placement reads.
  foreach unit $::spare(near_units) {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
      if {![string match "$unit.*" [plain_name [$inst getName]]] ||
          ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {!$count} {
      error "no registers of $unit for its spare clusters"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set step [expr {$fine / 4}]
    foreach offset [list {0 0} [list $step 0] [list -$step 0] [list 0 $step] [list 0 -$step]] {
      set near 0
      set taken 0
      foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance <= $fine / 2} {
          incr near
        }
        if {abs([lindex $point 0] - $x - [lindex $offset 0]) + abs([lindex $point 1] - $y - [lindex $offset 1]) < $step} {
          set taken 1
        }
      }
      if {$near >= $::spare(near_clusters)} break
      if {!$taken} {
        lappend points [list [expr {$x + [lindex $offset 0]}] [expr {$y + [lindex $offset 1]}] unit]
      }
    }
  }
  return $points
}

# Clock of a cluster's flop: in the west strip, where both clocks' control registers sit, the register port
# clock and the core clock take turns, and elsewhere the core clock.
proc spare_flop_clock {x} {
  set core [[ord::get_db_block] getCoreArea]
  if {$x >= [$core xMin] + [to_dbu $::floorplan(west_strip)]} {
    return $::scan(core_clock)
  }
  incr ::spare_west_flops
  expr {$::spare_west_flops % 2 ? $::scan(reg_clock) : $::scan(core_clock)}
}

proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Builds the clusters after spare_rows_init and returns {clusters cells area flops}
proc spare_create {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set reach [to_dbu [expr {$::spare(pitch) / 2.0}]]
  set enable [[$block findBTerm $::scan(enable_port)] getNet]
  set clusters 0
  set cells 0
  set flops 0
  set area 0.0
  set index 0
  set ::spare_west_flops 0
  foreach point [spare_points] {
    lassign $point x y kind
    # A point whose tie cell finds no row in reach lies over a macro or an excluded box, and is dropped.
    set prefix [format "%sc%02d_" $::spare(prefix) $index]
    set tie [odb::dbInst_create $block [$db findMaster $::spare(tie)] ${prefix}tie]
    if {![spare_place $tie $x $y $reach]} {
      odb::dbInst_destroy $tie
      continue
    }
    set tie_net [odb::dbNet_create $block ${prefix}tie_net]
    spare_connect $tie [lindex $::spare(tie_pin) 0] $tie_net
    set members [list $tie]
    foreach {master_name count} $::spare(gates) {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name"
      }
      regexp {^([A-Z0-9]+?)x} $master_name -> kind_name
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master ${prefix}[string tolower $kind_name]_$copy]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend members $inst
      }
    }
    set flop [odb::dbInst_create $block [$db findMaster $::spare(flop)] ${prefix}flop]
    spare_connect $flop D $tie_net
    spare_connect $flop SE $enable
    spare_connect $flop CLK [[$block findBTerm [spare_flop_clock $x]] getNet]
    lappend members $flop
    incr flops

    foreach inst [lrange $members 1 end] {
      if {![spare_place $inst $x $y [expr {4 * $reach}]]} {
        error "no room for [$inst getName] near [to_microns $x] [to_microns $y]"
      }
    }
    foreach inst $members {
      if {$inst ne $flop} {
        $inst setDoNotTouch 1
      }
      set area [expr {$area + [master_area [$inst getMaster]]}]
      incr cells
    }
    $tie_net setDoNotTouch 1
    incr clusters
    incr index
  }
  list $clusters $cells $area $flops
}

# Revision pairs by wrapper, each as {tie-high cell, tie-low cell}
proc revision_pairs {} {
  set pairs {}
  foreach inst [revision_cells] {
    set pair [join [lrange [split [plain_name [$inst getName]] .] 0 end-1] .]
    dict lappend pairs $pair $inst
  }
  if {[dict size $pairs] != $::spare(revision_bits)} {
    error "[dict size $pairs] revision bits found, expected $::spare(revision_bits)"
  }
  dict for {pair cells} $pairs {
    set sorted [lsort -command {apply {{a b} {string compare [[$a getMaster] getName] [[$b getMaster] getName]}}} $cells]
    if {[lmap inst $sorted { [$inst getMaster] getName }] ne {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}} {
      error "revision bit $pair has cells [lmap inst $cells { [$inst getMaster] getName }]"
    }
    dict set pairs $pair $sorted
  }
  return $pairs
}

proc revision_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Input pins on a net
proc revision_readers {net} {
  set readers {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend readers $iterm
      }
    }
  }
  return $readers
}

# Revision tie cells beside the read logic
# Both cells of a pair stand next to the first cell that reads the bit, and they and both their nets are
# dont_touch, so that no repair buffers or moves them.
proc revision_place {} {
  set placed 0
  dict for {pair cells} [revision_pairs] {
    set reader ""
    foreach inst $cells {
      set net [revision_output_net $inst]
      if {$net eq "NULL"} {
        error "[$inst getName] drives no net"
      }
      $net setDoNotTouch 1
      set readers [revision_readers $net]
      if {[llength $readers] && $reader eq ""} {
        set reader [[lindex $readers 0] getInst]
      }
    }
    if {$reader eq ""} {
      error "revision bit $pair has no reader"
    }
    lassign [$reader getLocation] x y
    foreach inst $cells {
      if {![spare_place $inst $x $y [to_dbu $::spare(pitch)]]} {
        error "no room for [$inst getName] near its reader"
      }
      $inst setDoNotTouch 1
      incr placed
    }
  }
  return $placed
}

# Every revision bit's readers moved to the other cell of its pair, as a metal-only change would move them.
# Repair runs once with the pairs swapped, so that the paths that the other value opens meet hold too: with
# the built value their tie cell holds the reading gate's other inputs at a constant, and timing skips them.
proc revision_swap {} {
  set moved 0
  dict for {pair cells} [revision_pairs] {
    lassign [lmap inst $cells { revision_output_net $inst }] high low
    if {$high eq "NULL" || $low eq "NULL"} {
      error "revision bit $pair lacks a net on one of its tie cells"
    }
    set from_high [revision_readers $high]
    set from_low [revision_readers $low]
    if {[llength $from_high] && [llength $from_low]} {
      error "revision bit $pair has readers on both tie cells"
    }
    foreach net [list $high $low] {
      $net setDoNotTouch 0
    }
    foreach iterm $from_high {
      $iterm disconnect
      $iterm connect $low
      incr moved
    }
    foreach iterm $from_low {
      $iterm disconnect
      $iterm connect $high
      incr moved
    }
    foreach net [list $high $low] {
      $net setDoNotTouch 1
    }
  }
  return $moved
}

# Hold repair with the revision pairs swapped, on the parasitics that the stage estimates
proc revision_hold_repair {estimate args} {
  set moved [revision_swap]
  estimate_parasitics $estimate
  repair_timing -hold {*}$args
  revision_swap
  estimate_parasitics $estimate
  return $moved
}

# Spares and revision cells as they stand, one line each, sorted: name, master, x, y, orientation, status and
# the nets on their pins. A spare flop's scan and clock pins are left out, since the chains and the tree
# connect them later.
proc spare_record {path} {
  set lines {}
  set revision [revision_cells]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_is $inst] && [lsearch -exact $revision $inst] < 0} continue
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [[$inst getMaster] getName]] && $pin in {SI SE CLK QN}} continue
      set net [$iterm getNet]
      lappend pins $pin=[expr {$net eq "NULL" ? "-" : [plain_name [$net getName]]}]
      if {[lsearch -exact $revision $inst] >= 0 && $net ne "NULL"} {
        set readers [lsort [lmap reader [revision_readers $net] {
          format %s/%s [plain_name [[$reader getInst] getName]] [[$reader getMTerm] getName]
        }]]
        lappend pins readers=[join $readers ,]
      }
    }
    lappend lines [list [plain_name [$inst getName]] [[$inst getMaster] getName] $x $y [$inst getOrient] \
      [$inst getPlacementStatus] [lsort $pins]]
  }
  set handle [open $path w]
  puts $handle [join [lsort $lines] \n]
  close $handle
  llength $lines
}

# Clusters whose tie cell lies within the fine pitch of each near unit's register centre, as {unit count ...};
# fails when a unit has fewer than it needs
proc spare_near_counts {} {
  set block [ord::get_db_block]
  set fine [to_dbu $::spare(control_pitch)]
  set result {}
  foreach unit $::spare(near_units) {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
      if {![string match "$unit.*" [plain_name [$inst getName]]] ||
          ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set near 0
    foreach inst [$block getInsts] {
      if {![spare_is $inst] || ![string match "*_tie" [$inst getName]]} continue
      lassign [$inst getLocation] tx ty
      if {abs($tx - $x) + abs($ty - $y) <= $fine} {
        incr near
      }
    }
    if {$near < $::spare(near_clusters)} {
      error "$unit has $near spare clusters within $::spare(control_pitch) um of its registers, under $::spare(near_clusters)"
    }
    lappend result $unit $near
  }
  return $result
}
