# Picture of the routed layout, drawn from its DEF
# Environment: DEF, IMAGE (PNG to write), PLATFORM_DIR. Needs QT_QPA_PLATFORM=offscreen without a display.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_platform_lefs [required_env PLATFORM_DIR]
read_def [required_env DEF]

# The supply mesh on M8 and M9 would cover the signal wires, so it is left out.
set arguments {}
foreach layer {M8 M9 V8} {
  lappend arguments -display_option [list "Layers/$layer" false]
}
save_image -width $final(image_width) {*}$arguments [required_env IMAGE]
