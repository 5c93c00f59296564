# laypnr checks at the end of a layout stage, under --no-guess and --run-record
set lib_dir $env(PLATFORM_DIR)/lib/NLDM

# Views and constraints
# Any name in the constraints that matches nothing stops the run under --no-guess.
read_db $env(IN_DB)
foreach flavour {LVT RVT SLVT} {
    foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
        read_liberty $library
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_sdc $env(SDC)

# Checks
# Legal cells and macros, every supply pin on a net, every register clocked and every endpoint
# timed. Electrical limits wait for the clock tree.
check_run -last {placement power_grid clocked timed}
