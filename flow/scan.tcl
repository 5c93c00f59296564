# Scan flop swap and chain stitching, by odb

proc scan_is_flop {master_name} {
  regexp {^(DFF|SDF)} $master_name
}

proc scan_is_buffer {master_name} {
  regexp {^(BUF|INV|HB[0-9]|CKINV)} $master_name
}

# The twin takes the threshold flavour of the scan setting, whatever the plain flop's flavour.
proc scan_twin {master_name} {
  foreach {plain twin} $::scan(twins) {
    if {[regexp "^${plain}(_ASAP7_75t)_\[A-Z\]+$" $master_name -> library]} {
      return $twin$library$::threshold_suffix($::scan(flavour))
    }
  }
  return ""
}

proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [$iterm getNet]
}

# Driver of a net: an output pin of a cell, an input port, or nothing
proc scan_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc scan_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks back from a net through buffers and inverters
proc scan_source {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [scan_driver $net]
    if {[lindex $driver 0] ne "pin"} {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
    if {![scan_is_buffer [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[scan_input_pin $inst] getNet]
  }
  return {}
}

# Clock port behind a flop's clock pin, through buffers, inverters and clock gates
proc scan_clock_port {inst} {
  set net [scan_pin_net $inst CLK]
  for {set step 0} {$step < 64} {incr step} {
    set driver [scan_source $net]
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    if {[lindex $driver 0] ne "pin"} {
      return ""
    }
    set gate [[lindex $driver 1] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      return ""
    }
    set net [scan_pin_net $gate CLK]
  }
  return ""
}

# Synchronizer flops, by name and by what drives them: an asynchronous pin, or a flop of the other clock
proc scan_is_synchronizer {inst} {
  set name [plain_name [$inst getName]]
  foreach pattern $::scan(keep_patterns) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  set driver [scan_source [scan_pin_net $inst D]]
  if {[lindex $driver 0] eq "port"} {
    return [expr {[lindex $driver 1] in $::scan(async_ports)}]
  }
  if {[lindex $driver 0] eq "pin"} {
    set source [[lindex $driver 1] getInst]
    if {[scan_is_flop [[$source getMaster] getName]]} {
      return [expr {[scan_clock_port $source] ne [scan_clock_port $inst]}]
    }
  }
  return 0
}

proc scan_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin ne "" && ![scan_is_synchronizer $inst]} {
      lappend found $inst $twin
    }
  }
  return $found
}

proc scan_area_growth {} {
  set db [ord::get_db]
  set growth 0.0
  foreach {inst twin} [scan_candidates] {
    set growth [expr {$growth + [master_area [$db findMaster $twin]] - [master_area [$inst getMaster]]}]
  }
  return $growth
}

proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Each plain flop becomes its scan twin under the same name, with SE on the enable port and SI open.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net $::scan(enable_port)]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[scan_is_flop $master_name] && [scan_twin $master_name] ne "" && [scan_is_synchronizer $inst]} {
      lappend kept [plain_name [$inst getName]]
    }
  }
  foreach {inst twin} [scan_candidates] {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [scan_pin_net $inst $pin]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  return [list $swapped $kept]
}

# Orders one group of flops as a loop: east along the lower half, back west along the upper half.
proc scan_snake {flops} {
  set placed [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set placed [lsort -integer -index 2 $placed]
  set half [expr {[llength $placed] / 2}]
  set lower [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
  lmap item [concat $lower $upper] { lindex $item 0 }
}

proc scan_bands {flops count} {
  set placed [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set placed [lsort -integer -index 1 $placed]
  set bands {}
  set total [llength $placed]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    lappend bands [lmap item [lrange $placed $first $last] { lindex $item 0 }]
  }
  return $bands
}

# The port's own net loses its tie cell and gets a buffer from the chain's last flop.
proc scan_drive_output {index source x y} {
  set block [ord::get_db_block]
  set port "$::scan(out_port)\[$index\]"
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    $bterm disconnect
    set net [odb::dbNet_create $block "$::scan(out_port)_chain_$index"]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set connected 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          incr connected
        }
      }
      if {$connected == 0 && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan(out_buffer)] "$::scan(out_port)_buffer_$index"]
  [scan_input_pin $buffer] connect $source
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc scan_output_net {inst index} {
  set net [scan_pin_net $inst QN]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_${index}_[$inst getId]"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# Stitches the placed scan flops into chains by location, one clock per chain, and returns each chain's
# flops from scan in to scan out. Placement may have buffered the enable, so the flops are found by
# tracing their SE pins back to the port.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set core {}
  set reg {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[scan_source [scan_pin_net $inst SE]] ne [list port $::scan(enable_port)]} continue
    set clock [scan_clock_port $inst]
    if {$clock eq $::scan(core_clock)} {
      lappend core $inst
    } elseif {$clock eq $::scan(reg_clock)} {
      lappend reg $inst
    } else {
      error "scan flop [plain_name [$inst getName]] has no known clock ($clock)"
    }
  }

  set chains [scan_bands $core [expr {$::scan(chains) - 1}]]
  lappend chains $reg
  set stitched {}
  for {set index 0} {$index < $::scan(chains)} {incr index} {
    set order [scan_snake [lindex $chains $index]]
    if {![llength $order]} {
      error "scan chain $index is empty"
    }
    set previous [scan_port_net "$::scan(in_port)\[$index\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst $index]
    }
    set last [lindex $order end]
    set location [$last getLocation]
    scan_drive_output $index $previous [lindex $location 0] [lindex $location 1]
    lappend stitched [lmap inst $order { plain_name [$inst getName] }]
  }
  return $stitched
}

# Stitching again after the clock tree
# A stitch (QN to SI) has no logic in it, so the clock skew between its two flops and the pessimism of the
# parts of their clock paths that they do not share decide its hold. The chains are therefore stitched
# again once the tree exists, in the order of a walk of each clock's tree from its port: at each net the
# branches go from the latest mean arrival to the earliest, and the flops on one net from the latest arrival
# to the earliest (in steps of about a picosecond, taken by the shortest walk). Consecutive flops then share
# a clock buffer or gate wherever they can, and a stitch between two branches runs from the later one to the
# earlier one. Arrivals are given in ps by flop name.
# Returns the chains (flop names from scan in to scan out), the count of buffers and inverters removed with
# the old stitches, and the count of stitches whose two flops hang on one clock net.

proc scan_is_scan_flop {inst} {
  expr {[string match SDF* [[$inst getMaster] getName]] &&
        [scan_source [scan_pin_net $inst SE]] eq [list port $::scan(enable_port)]}
}

proc scan_output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Order of the flops on one clock net: from the latest arrival to the earliest in steps of scan(order_step)
# ps, and within a step a walk to the nearest flop not yet taken, so that the stitches stay short.
proc scan_group_order {items} {
  set items [lsort -real -decreasing -index 1 $items]
  set latest [lindex $items 0 1]
  set steps {}
  foreach item $items {
    dict lappend steps [expr {int(floor(($latest - [lindex $item 1]) / $::scan(order_step)))}] [lindex $item 0]
  }
  set order {}
  set here {}
  foreach step [lsort -integer [dict keys $steps]] {
    set left {}
    foreach inst [dict get $steps $step] {
      set box [$inst getBBox]
      lappend left [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $here]} {
      set here [lrange [lindex $left 0] 1 2]
    }
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set index 0
      foreach item $left {
        set distance [expr {abs([lindex $item 1] - [lindex $here 0]) + abs([lindex $item 2] - [lindex $here 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set item [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order [lindex $item 0]
      set here [lrange $item 1 2]
    }
  }
  return $order
}

# Walk of the tree below a net. Returns {order mean count}: the flops in order, their mean arrival and count.
proc scan_tree_walk {net arrivals depth} {
  if {$depth > 64} {
    error "clock tree deeper than 64 levels at [$net getName]"
  }
  set direct {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    if {[scan_is_flop [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $arrivals $name]} {
        lappend direct [list $inst [dict get $arrivals $name]]
      }
      continue
    }
    if {![scan_is_buffer [$master getName]] && ![string match ICG* [$master getName]]} continue
    foreach out [scan_output_nets $inst] {
      lassign [scan_tree_walk $out $arrivals [expr {$depth + 1}]] order mean count
      if {$count} {
        lappend branches [list $order $mean $count]
      }
    }
  }
  if {[llength $direct]} {
    set times [lmap item $direct { lindex $item 1 }]
    lappend branches [list [scan_group_order $direct] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $direct]]
  }
  set order {}
  set weighted 0.0
  set count 0
  foreach branch [lsort -real -decreasing -index 1 $branches] {
    lassign $branch branch_order mean branch_count
    lappend order {*}$branch_order
    set weighted [expr {$weighted + $mean * $branch_count}]
    incr count $branch_count
  }
  list $order [expr {$count ? $weighted / $count : 0.0}] $count
}

# Removes buffers and inverters left without loads, and nets left without pins, starting from the given nets
proc scan_sweep {nets} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![scan_is_buffer [[$inst getMaster] getName]]} continue
      set input [[scan_input_pin $inst] getNet]
      odb::dbInst_destroy $inst
      incr removed
      if {$input ne "NULL"} {
        lappend nets [$input getName]
      }
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

proc scan_restitch {arrivals} {
  set block [ord::get_db_block]
  set flops {}
  set heads {}
  foreach inst [$block getInsts] {
    if {![scan_is_scan_flop $inst]} continue
    lappend flops $inst
    set source [scan_source [scan_pin_net $inst SI]]
    if {[lindex $source 0] eq "port" && [regexp "^$::scan(in_port)\\\[(\[0-9\]+)\\\]$" [lindex $source 1] -> index]} {
      dict set heads $index [scan_pin_net $inst SI]
    }
    if {![dict exists $arrivals [$inst getName]]} {
      error "scan flop [plain_name [$inst getName]] has no clock arrival"
    }
  }
  set order {}
  foreach clock [list $::scan(core_clock) $::scan(reg_clock)] {
    set net [[$block findBTerm $clock] getNet]
    dict set order $clock [lindex [scan_tree_walk $net $arrivals 0] 0]
  }
  set core [dict get $order $::scan(core_clock)]
  set reg [dict get $order $::scan(reg_clock)]
  if {[llength $core] + [llength $reg] != [llength $flops]} {
    error "the tree walks reach [expr {[llength $core] + [llength $reg]}] of [llength $flops] scan flops"
  }

  # The core clock's walk is cut into equal chains, and the register port clock keeps the last chain.
  set chains {}
  set count [expr {$::scan(chains) - 1}]
  set total [llength $core]
  for {set index 0} {$index < $count} {incr index} {
    lappend chains [lrange $core [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
  }
  lappend chains $reg

  # Old stitches off, new ones on
  set old_nets {}
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      dict set old_nets [[$iterm getNet] getName] 1
      $iterm disconnect
    }
  }
  set stitched {}
  set shared 0
  for {set index 0} {$index < $::scan(chains)} {incr index} {
    if {![dict exists $heads $index]} {
      error "no net from $::scan(in_port)\[$index\] to a scan input"
    }
    set previous [dict get $heads $index]
    set chain [lindex $chains $index]
    set leaf ""
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst $index]
      set this_leaf [[$inst findITerm CLK] getNet]
      if {$this_leaf eq $leaf} {
        incr shared
      }
      set leaf $this_leaf
    }
    set tail [$block findInst "$::scan(out_port)_buffer_$index"]
    if {$tail eq "NULL"} {
      error "no $::scan(out_port)_buffer_$index"
    }
    set input [scan_input_pin $tail]
    dict set old_nets [[$input getNet] getName] 1
    $input disconnect
    $input connect $previous
    # The buffer stands at its port, so that the net beyond it stays short and the timing view's output
    # arc, which varies with the load of the level above, covers only the buffer and that short net.
    set pin_box [[lindex [[$block findBTerm "$::scan(out_port)\[$index\]"] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$tail getMaster] getWidth], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$tail getMaster] getHeight], [$pin_box yMin]))}]
    $tail setLocation $x $y
    $tail setPlacementStatus PLACED
    lappend stitched [lmap inst $chain { plain_name [$inst getName] }]
  }
  set removed [scan_sweep [dict keys $old_nets]]
  list $stitched $removed $shared
}

# Stitches a little short of the hold margin at the fast corner get a launching flop one size up: its clock
# to QN is longer, and its sharper QN edge lowers the next flop's SI hold time. A stitch further short keeps
# its size and is left to hold repair. The sized flops are kept from later resizing. Returns the count of
# flops sized up.
proc scan_size_launchers {margin reach} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set pins {}
  foreach inst [$block getInsts] {
    if {[scan_is_scan_flop $inst]} {
      lappend pins [get_pins "[$inst getName]/SI"]
    }
  }
  set sized 0
  foreach end [find_timing_paths -path_delay min -to $pins -corner ff -group_path_count [llength $pins] \
      -endpoint_path_count 1 -slack_max $margin] {
    set slack [expr {[$end slack] * 1e12}]
    if {$slack < $margin - $reach} continue
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} continue
    set inst [$block findInst [get_full_name [get_property $start instance]]]
    if {$inst eq "NULL" || ![scan_is_scan_flop $inst]} continue
    # Spare flops keep their size, so that an ECO finds the cell that the plan lists.
    if {[string match "$::spare(prefix)*" [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^SDFHx1(_.*)$} $master -> library]} continue
    set bigger [$db findMaster SDFHx2$library]
    if {$bigger eq "NULL"} {
      error "no SDFHx2$library"
    }
    $inst swapMaster $bigger
    # Repair sizes drivers to their load and would take the flop back to the small size.
    $inst setDoNotTouch 1
    incr sized
  }
  return $sized
}
