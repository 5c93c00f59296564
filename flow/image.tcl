# Picture of a layout stage, drawn from its DEF
# Environment: DEF, IMAGE (PNG to write), PLATFORM_DIR. Needs QT_QPA_PLATFORM=offscreen without a display.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_platform_lefs [required_env PLATFORM_DIR]
read_def [required_env DEF]

# Supply wires hide the cells, so of the grid only the M9 straps are drawn.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options [list "Layers/$layer" false]
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width 3000 {*}$arguments [required_env IMAGE]
