# Command lines of the synthesis, layout, equivalence and simulation tools

# Libraries
# Synthesis reads its own list in tools/synth.tcl. The reference and the equivalence check read every
# flavour, since repair after placement may swap cells to RVT or SLVT.
TOOL_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TOOL_LIBERTY = $(foreach flavour,LVT RVT SLVT,$(sort $(wildcard $(TOOL_LIB_DIR)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))) \
               $(TOOL_LIB_DIR)/fakeram_256x128.lib $(TOOL_LIB_DIR)/fakeram_256x64.lib

# Synthesis
# Usage: $(call synthesize,FOLDER,RTL_FILES)
SYNTH_VERSION = gatesyn --version
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_OUT=$(1) \
             SYNTH_SDC=$(SDC_FUNC) SYNTH_RTL="$(2)" gatesyn tools/synth.tcl

# Reference of the RTL for equivalence, without the scan outputs that only chains drive
# Usage: $(call reference,FOLDER,RTL_FILES)
reference = gatesyn ref --top rxe $(addprefix --lib ,$(TOOL_LIBERTY)) --remove-port scan_out \
            --findings $(1)/rxe.findings -o $(1)/rxe.v $(2)

# Layout
# Usage: $(ROUTER) -log LOG SCRIPT, with the stage's settings in the environment.
ROUTER_VERSION = laypnr -version
ROUTER = laypnr -exit -no_splash -threads $(THREADS)

# Layout checks
# Usage: $(call layout_check,DATABASE,SDC,RECORD). Under --no-guess a name in the constraints that
# matches nothing stops the run, and the record's end makes the exit code.
layout_check = IN_DB=$(1) SDC=$(2) laypnr --no-guess --run-record $(3) -exit -no_splash -threads $(THREADS) \
               tools/layout/check.tcl

# Equivalence
# Usage: $(PROVE) FOLDER REFERENCE NETLIST STAGES
EQUIVALENCE_VERSION = eqcheck --version
EQUIVALENCE_WALL = 1800
PROVE_SCRIPT = tools/eqcheck/prove.tcl
PROVE = tclsh $(PROVE_SCRIPT)
PROVE_ARGS = $(EQUIVALENCE_WALL) $(THREADS) $(TOOL_LIBERTY)

# Simulation
# Usage: $(SIMULATE) FILES --top BENCH +PLUSARGS
SIMULATE = poppy sim

# Scan shift and four-state checks
# Usage: $(SCAN_SIM) NETLIST CHAIN_FILE FOLDER and $(XCHECK) RTL_FOLDER_OR_NETLIST FOLDER. The scripts
# prepare the models and the bench, run the simulator that SIMULATOR names, and judge its log.
SCAN_SIM = SIMULATOR="poppy sim --top scan_shift_tb -nospecify --timescale 1ns/1ps --threads $(THREADS)" \
           tclsh scripts/scan_shift_sim.tcl
XCHECK = SIMULATOR="poppy sim --top xcheck_tb -nospecify --timescale 1ns/1ps --threads $(THREADS)" \
         tclsh scripts/xcheck.tcl

# Directed counter freeze run at the edges of a write to 0x000C (tests/freeze)
# Usage: $(FREEZE_EDGES) RTL_FOLDER_OR_NETLIST BENCH FOLDER
FREEZE_EDGES = SIMULATOR="poppy sim --top freeze_edges_tb -nospecify --timescale 1ns/1ps --threads $(THREADS)" \
               tclsh scripts/freeze_edges.tcl

# Usage: $(PAYLOAD_READS) RTL_FOLDER_OR_NETLIST BENCH FOLDER
PAYLOAD_READS = SIMULATOR="poppy sim --top payload_reads_tb -nospecify --timescale 1ns/1ps --threads $(THREADS)" \
                tclsh scripts/payload_reads.tcl

# Commands that the build needs from the machine
TOOL_COMMANDS = gatesyn laypnr eqcheck poppy
