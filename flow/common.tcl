# Helpers shared by the layout stages

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Views
proc read_platform_lefs {platform_dir} {
  read_lef $platform_dir/lef/$::tech_lef
  foreach lef $::cell_lefs {
    read_lef $platform_dir/lef/$lef
  }
  foreach macro $::macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

proc library_path {platform_dir file} {
  set path $platform_dir/lib/NLDM/$file
  if {![file exists $path]} {
    error "missing library $path"
  }
  return $path
}

# The cell libraries go first: the first library read sets the time unit, and the macros' views are in ns.
# The macros have a typical view only, which every corner reads.
proc read_corner_libraries {platform_dir corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set paths {}
    foreach flavour $::threshold_flavours {
      foreach template $::liberty_files {
        lappend paths [library_path $platform_dir [string map [list @vt $flavour @corner $::corner_name($corner)] $template]]
      }
    }
    foreach macro $::macro_masters {
      lappend paths [library_path $platform_dir $macro.lib]
    }
    foreach path $paths {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $path
      } else {
        read_liberty $path
      }
    }
  }
}

# The kit's extraction values stop at M7. M8 and M9 carry only the supply mesh, and the drop analysis needs
# a resistance for them.
proc set_wire_values {platform_dir} {
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::pdn(m8_resistance)
  set_layer_rc -layer M9 -resistance $::pdn(m9_resistance)
}

# Names
proc plain_name {name} {
  string map {\\ "" / .} $name
}

proc to_microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {master} {
  expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}
}

# Macros by role, whatever the netlist's hierarchy separator
proc find_macro {pipe role} {
  foreach {name path master} $::memory_map {
    if {$name ne $role} continue
    set pattern "^u_pipe${pipe}\[./\][join $path {[./]}]$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      if {[regexp $pattern [plain_name [$inst getName]]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "macro $role of pipe $pipe: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
  }
  error "no macro role $role"
}

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Stage report, to the log and to a file
proc open_report {path} {
  set ::report_channel [open $path w]
}

proc note {text} {
  puts $text
  if {[info exists ::report_channel]} {
    puts $::report_channel $text
    flush $::report_channel
  }
}

proc close_report {} {
  close $::report_channel
  unset ::report_channel
}

# Scan flops keep the scan flavour through repair: the other flavours' scan flops are barred and the scan
# flavour's freed, so that resizing a scan flop for setup never takes it back to a faster threshold.
proc keep_scan_flavour {} {
  foreach flavour $::threshold_flavours {
    set cells [get_lib_cells -quiet "SDF*_ASAP7_75t$::threshold_suffix($flavour)"]
    if {$flavour eq $::scan(flavour)} {
      unset_dont_use $cells
    } else {
      set_dont_use $cells
    }
  }
}
