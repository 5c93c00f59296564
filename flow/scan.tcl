# Scan flop swap and chain stitching, by odb

proc scan_is_flop {master_name} {
  regexp {^(DFF|SDF)} $master_name
}

proc scan_is_buffer {master_name} {
  regexp {^(BUF|INV|HB[0-9]|CKINV)} $master_name
}

proc scan_twin {master_name} {
  foreach {plain twin} $::scan(twins) {
    if {[regexp "^${plain}(_.*)$" $master_name -> suffix]} {
      return $twin$suffix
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
