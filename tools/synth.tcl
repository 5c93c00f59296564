# gatesyn script for rxe, run from the project's root
set platform $env(PLATFORM_DIR)
set out $env(SYNTH_OUT)
set_thread_count $env(THREADS)

# Slow corner libraries
# LVT comes first since the first threshold gives the flops and clock buffers. The RVT buffers are read
# only so that the constraints' input driver exists, and are barred below.
set lib_dir $platform/lib/NLDM
foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Barred cells
# Every flop must have a scan twin, since scan flops replace them after the floorplan. Only DFFHQN has
# one (SDFH), so the other flops and all latches stay out. The withdrawn 256x256 macro is absent from
# the platform copy and is barred as well in case a library names it.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_ASAP7_75t_L DFFLQ*_ASAP7_75t_L DFFASRHQN*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L}
set_dont_use {SDF*_ASAP7_75t_L}
set_dont_use -quiet fakeram7_256x256

# Register handling
# Registers keep their names and polarity, so that the sign-off comparison register by register and the
# scan swap find them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top rxe {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Revision bits
# Both tie cells of each revision bit stay, the unread one too, and so does the bit's net, so that the
# read logic keeps an input that a metal-only change can move to the other cell.
set revision_cells [get_cells -hierarchical *g_revision*u_bit*u_*]
if {[llength $revision_cells] != 16} {
    puts stderr "synth.tcl: [llength $revision_cells] revision tie cells, expected 16"
    exit 1
}
set_dont_touch $revision_cells
set_dont_touch [get_nets -hierarchical *g_revision*u_bit*value]

# Build
synthesize -stages $out/stages

# Results
write_netlist $out/rxe.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt

# Cell summary
# Counts go by threshold flavour, and the check below stops the build on any cell that synthesis must
# not use: a flavour other than LVT, a flop without a scan twin, or a macro outside the planned ten.
set count 0
set area 0.0
array set flavour {L 0 R 0 SL 0 macro 0 other 0}
array set masters {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr count
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
        incr flavour($suffix)
    } elseif {[string match fakeram* $master]} {
        incr flavour(macro)
    } else {
        incr flavour(other)
    }
    incr masters($master)
}
set summary [open $out/summary.rpt w]
puts $summary [format "%-24s %12s" cells $count]
puts $summary [format "%-24s %12.3f" "area (um2)" $area]
puts $summary [format "%-24s %12d" "LVT cells" $flavour(L)]
puts $summary [format "%-24s %12d" "RVT cells" $flavour(R)]
puts $summary [format "%-24s %12d" "SLVT cells" $flavour(SL)]
puts $summary [format "%-24s %12d" macros $flavour(macro)]
puts $summary [format "%-24s %12d" "other cells" $flavour(other)]

# The slack here takes ideal clocks and wires by fan-out. The closing note in synth.log gives it by
# gatesyn's estimate of the layout.
puts $summary [format "%-24s %12.1f" "worst setup slack (ps)" [worst_slack -max]]
close $summary

set faults {}
foreach {master number} [array get masters] {
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master] && ![string match DFFHQNx*_ASAP7_75t_L $master]} {
        lappend faults "$number flops of $master, which has no scan twin"
    }
}
if {$flavour(R) || $flavour(SL) || $flavour(other)} {
    lappend faults "cells outside LVT: RVT $flavour(R), SLVT $flavour(SL), other $flavour(other)"
}
foreach {master expected} {fakeram_256x128 4 fakeram_256x64 6} {
    set found [expr {[info exists masters($master)] ? $masters($master) : 0}]
    if {$found != $expected} {
        lappend faults "$found instances of $master, expected $expected"
    }
}
if {$flavour(macro) != 10} {
    lappend faults "$flavour(macro) macros, expected 10"
}
if {[llength $faults]} {
    foreach fault $faults { puts stderr "synth.tcl: $fault" }
    exit 1
}
