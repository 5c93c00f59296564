# rxe build, from the platform copy to the hand-off set, and its checks
# rtl/, tb/ and the flow build release 3.1 through every stage. Release 2.2 (release 2.1's layout with the
# counter freeze made in metal only) builds from its own commit, which holds that change (README, Releases).

BUILD := build/rxe
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := build/platform/asap7
THREADS := 4
RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SDC_FUNC := constraints/rxe_func.sdc
SDC_SHIFT := constraints/rxe_shift.sdc
SDC_FLOW := constraints/rxe_flow.sdc
SIGNOFF_CONFIG := signoff/rxe.toml
# The metal-only ECO stage's scripts and the spare check do not feed the base layout, so a change to them
# rebuilds nothing there.
METAL_ECO_SCRIPTS := flow/metal_eco.tcl scripts/revision_changes.tcl
CHECK_SCRIPTS := scripts/spare_check.tcl scripts/spare_use.tcl scripts/freeze_edges.tcl scripts/payload_reads.tcl \
                 scripts/clock_groups.tcl
FLOW_SCRIPTS := $(sort $(filter-out $(METAL_ECO_SCRIPTS) $(CHECK_SCRIPTS),$(wildcard flow/*.tcl scripts/*.tcl)))
# Layout, views, RTL and output folder that the own checks and the hand-off take; a later metal-only change
# gives them its own.
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views
CHAINS := $(BUILD)/cts/scan_chains.txt
OWN := $(BUILD)
OWN_RTL := rtl
SWAP_RTL := $(RTL)
REVISION_SOURCE := rtl/rxe_reg_port.sv
SPARES_USED :=
SIGNOFF_REPORT := build/signoff/report.json
# Revision number that the RTL gives, and its complement, which every bit takes with the tie pairs swapped
RTL_REVISION = $(shell sed -n "s/.*localparam logic \[REVISION_BITS-1:0\] REVISION = 8'h\([0-9A-Fa-f][0-9A-Fa-f]\);.*/0x\1/p" $(REVISION_SOURCE))
SWAPPED_REVISION = $(shell test -n "$(RTL_REVISION)" && printf '%02X' $$(( ~$(RTL_REVISION) & 255 )))

include tools/tools.mk

export FLOW_HOME PLATFORM_DIR THREADS

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all platform synth reference equiv-synth floorplan place equiv-place sim bench early ci signoff clean FORCE

all: equiv-synth equiv-place early equiv-final gds views

# Inputs by content
# Each stage keeps the hashes of its inputs and rewrites that file only when they change. A stage
# therefore reruns after a change of content, and not after a touch or a fresh checkout.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) && $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Log a step, and show its end if it fails
define logged
	$(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed: see $(2)"; exit 1; }
endef

# Platform copy
# The hash holds only what the copy is made from, never a file of the copy itself: a fresh checkout lacks
# the copy until the first make, and a later make would then hash differently and run every stage again.
platform: $(BUILD)/platform/ready

$(BUILD)/platform/inputs.sha: FORCE
	$(call hash_inputs,scripts/setup_platform.sh,find $(FLOW_HOME)/platforms/asap7 -printf '%P %s\n' | sort)

$(BUILD)/platform/ready: $(BUILD)/platform/inputs.sha
	scripts/setup_platform.sh $(PLATFORM_DIR)
	cp $< $@

# Synthesis
# Usage: $(call synthesis_rules,FOLDER,RTL_FILES,PREREQUISITE)
define synthesis_rules
$(1)/synth/inputs.sha: $$(BUILD)/platform/ready $(3) FORCE
	$$(call hash_inputs,$(2) $$(CONSTRAINTS) tools/synth.tcl /opt/signoff/sdc.tcl $$(BUILD)/platform/ready,$$(SYNTH_VERSION))

$(1)/synth/rxe.v: $(1)/synth/inputs.sha
	rm -rf $$(@D)/stages
	$$(call logged,$$(call synthesize,$$(@D),$(2)),$$(@D)/synth.log)
	cat $$(@D)/summary.rpt

$(1)/reference/inputs.sha: $$(BUILD)/platform/ready $(3) FORCE
	$$(call hash_inputs,$(2) $$(BUILD)/platform/ready,$$(SYNTH_VERSION))

$(1)/reference/rxe.v: $(1)/reference/inputs.sha
	$$(call logged,$$(call reference,$$(@D),$(2)),$$(@D)/reference.log)
endef

synth: $(BUILD)/synth/rxe.v
reference: $(BUILD)/reference/rxe.v
$(eval $(call synthesis_rules,$(BUILD),$(RTL),))

# Equivalence of the synthesized netlist
equiv-synth: $(BUILD)/equiv-synth/passed

$(BUILD)/equiv-synth/inputs.sha: $(BUILD)/synth/rxe.v $(BUILD)/reference/rxe.v FORCE
	$(call hash_inputs,$(BUILD)/synth/rxe.v $(BUILD)/reference/rxe.v $(BUILD)/reference/rxe.findings $(PROVE_SCRIPT),$(EQUIVALENCE_VERSION))

$(BUILD)/equiv-synth/passed: $(BUILD)/equiv-synth/inputs.sha
	rm -f $@
	$(call logged,$(PROVE) $(@D)/run $(BUILD)/reference/rxe.v $(BUILD)/synth/rxe.v $(BUILD)/synth/stages $(PROVE_ARGS),$(@D)/prove.log)
	cp $< $@
	tail -n 1 $(@D)/prove.log

# Floorplan
floorplan: $(BUILD)/floorplan/rxe.odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/rxe.v FORCE
	$(call hash_inputs,$(BUILD)/synth/rxe.v $(FLOW_SCRIPTS) $(BUILD)/platform/ready,$(ROUTER_VERSION))

$(BUILD)/floorplan/rxe.odb: $(BUILD)/floorplan/inputs.sha
	$(call logged,NETLIST=$(BUILD)/synth/rxe.v OUT_DIR=$(@D) $(ROUTER) -log $(@D)/floorplan.log flow/floorplan.tcl,$(@D)/floorplan.out)
	$(call logged,DEF=$(@D)/rxe.def STAGE=floorplan $(ROUTER) scripts/check_floorplan.tcl,$(@D)/check_floorplan.log)

# Global placement and scan chains
place: $(BUILD)/place/rxe.odb

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/rxe.odb FORCE
	$(call hash_inputs,$(BUILD)/floorplan/rxe.def $(CONSTRAINTS) $(FLOW_SCRIPTS) tools/layout/check.tcl $(BUILD)/platform/ready,$(ROUTER_VERSION))

$(BUILD)/place/rxe.odb: $(BUILD)/place/inputs.sha
	$(call logged,IN_DB=$(BUILD)/floorplan/rxe.odb SDC=$(SDC_FLOW) OUT_DIR=$(@D) $(ROUTER) -log $(@D)/place.log flow/place.tcl,$(@D)/place.out)
	$(call logged,$(call layout_check,$(@D)/rxe.odb,$(SDC_FUNC),$(@D)/check_func.json),$(@D)/check_func.log)
	$(call logged,$(call layout_check,$(@D)/rxe.odb,$(SDC_SHIFT),$(@D)/check_shift.json),$(@D)/check_shift.log)
	$(call logged,DEF=$(@D)/rxe.def STAGE=place $(ROUTER) scripts/check_floorplan.tcl,$(@D)/check_floorplan.log)
	$(call logged,DEF=$(@D)/rxe.def $(ROUTER) scripts/vt_share.tcl,$(@D)/vt_share.log)

# Clock trees, and timing repair behind them
.PHONY: cts route final gds views
cts: $(BUILD)/cts/rxe.odb

$(BUILD)/cts/inputs.sha: $(BUILD)/place/rxe.odb FORCE
	$(call hash_inputs,$(BUILD)/place/rxe.def $(CONSTRAINTS) $(FLOW_SCRIPTS) $(BUILD)/platform/ready,$(ROUTER_VERSION))

$(BUILD)/cts/rxe.odb: $(BUILD)/cts/inputs.sha
	$(call logged,IN_DB=$(BUILD)/place/rxe.odb SDC=$(SDC_FLOW) OUT_DIR=$(@D) $(ROUTER) -log $(@D)/cts.log flow/cts.tcl,$(@D)/cts.out)
	$(call logged,IN_DB=$@ SDC=$(SDC_FLOW) REPORT=$(@D)/clocks.rpt $(ROUTER) scripts/clock_report.tcl,$(@D)/clock_report.log)
	$(call logged,DEF=$(@D)/rxe.def $(ROUTER) scripts/vt_share.tcl,$(@D)/vt_share.log)

# Global and detailed routing, on the router's own thread count
route: $(BUILD)/route/rxe.odb

$(BUILD)/route/rxe.odb: private THREADS := 8

$(BUILD)/route/inputs.sha: $(BUILD)/cts/rxe.odb FORCE
	$(call hash_inputs,$(BUILD)/cts/rxe.def $(CONSTRAINTS) $(FLOW_SCRIPTS) $(BUILD)/platform/ready,$(ROUTER_VERSION))

$(BUILD)/route/rxe.odb: $(BUILD)/route/inputs.sha
	$(call logged,IN_DB=$(BUILD)/cts/rxe.odb SDC=$(SDC_FLOW) OUT_DIR=$(@D) $(ROUTER) -log $(@D)/route.log flow/route.tcl,$(@D)/route.out)

# ECO on the routed database: repair to the timing budget's margins on extracted wires, routed again
.PHONY: eco
eco: $(BUILD)/eco/rxe.odb

$(BUILD)/eco/rxe.odb: private THREADS := 8

$(BUILD)/eco/inputs.sha: $(BUILD)/route/rxe.odb FORCE
	$(call hash_inputs,$(BUILD)/route/rxe.def $(CONSTRAINTS) $(FLOW_SCRIPTS) $(BUILD)/platform/ready,$(ROUTER_VERSION))

$(BUILD)/eco/rxe.odb: $(BUILD)/eco/inputs.sha
	$(call logged,IN_DB=$(BUILD)/route/rxe.odb SDC=$(SDC_FLOW) OUT_DIR=$(@D) $(ROUTER) -log $(@D)/eco.log flow/eco.tcl,$(@D)/eco.out)

# Leakage: cells with ample setup slack move from LVT to RVT on the routed database, without routing again
.PHONY: leakage
leakage: $(BUILD)/leakage/rxe.odb

$(BUILD)/leakage/inputs.sha: $(BUILD)/eco/rxe.odb FORCE
	$(call hash_inputs,$(BUILD)/eco/rxe.def $(CONSTRAINTS) $(FLOW_SCRIPTS) $(BUILD)/platform/ready,$(ROUTER_VERSION))

$(BUILD)/leakage/rxe.odb: $(BUILD)/leakage/inputs.sha
	$(call logged,IN_DB=$(BUILD)/eco/rxe.odb SDC=$(SDC_FLOW) OUT_DIR=$(@D) $(ROUTER) -log $(@D)/leakage.log flow/leakage.tcl,$(@D)/leakage.out)
	sed -n '/^before/,/^moved to RVT/p' $(@D)/leakage.rpt

# Fill, final database, netlists, parasitics and a picture
final: $(BUILD)/final/rxe.odb

$(BUILD)/final/inputs.sha: $(BUILD)/leakage/rxe.odb FORCE
	$(call hash_inputs,$(BUILD)/leakage/rxe.def $(CONSTRAINTS) $(FLOW_SCRIPTS) $(BUILD)/platform/ready,$(ROUTER_VERSION))

$(BUILD)/final/rxe.odb: $(BUILD)/final/inputs.sha
	$(call logged,IN_DB=$(BUILD)/leakage/rxe.odb SDC=$(SDC_FLOW) OUT_DIR=$(@D) $(ROUTER) -log $(@D)/final.log flow/final.tcl,$(@D)/final.out)
	$(call logged,IN_DB=$@ SDC=$(SDC_FLOW) SPEF_SS=$(@D)/rxe_ss.spef SPEF_FF=$(@D)/rxe_ff.spef REPORT=$(@D)/clocks.rpt $(ROUTER) scripts/clock_report.tcl,$(@D)/clock_report.log)
	$(call logged,DEF=$(@D)/rxe.def $(ROUTER) scripts/vt_share.tcl,$(@D)/vt_share.log)
	$(call logged,DEF=$(@D)/rxe.def IMAGE=$(@D)/rxe.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/routed_image.tcl,$(@D)/image.log)

# GDS, merged with the cells' layout in KLayout. The macros have none and stay black boxes.
gds: $(BUILD)/final/rxe.gds

GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(BUILD)/gds/inputs.sha: $(BUILD)/final/rxe.odb FORCE
	$(call hash_inputs,$(BUILD)/final/rxe.def flow/merge_gds.py $(BUILD)/platform/ready,klayout -v)

$(BUILD)/final/rxe.gds: $(BUILD)/gds/inputs.sha
	$(call logged,klayout -zz -rd def_file=$(BUILD)/final/rxe.def -rd out_file=$@ -rd platform_dir=$(PLATFORM_DIR) -rd top=rxe -rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd black_boxes='fakeram_.*' -r flow/merge_gds.py,$(BUILD)/gds/merge.log)

# Abstract and timing views, each corner in a session of its own. The views' constraints are the
# functional ones without the input driving cell, which the level above supplies.
views: $(BUILD)/views/rxe_ss.lib $(BUILD)/views/rxe_tt.lib $(BUILD)/views/rxe_ff.lib

# Usage: $(call views_rules,FINAL_FOLDER,VIEWS_FOLDER)
define views_rules
$(2)/inputs.sha: $(1)/rxe.odb FORCE
	$$(call hash_inputs,$(1)/rxe.def $(1)/rxe_ss.spef $(1)/rxe_tt.spef $(1)/rxe_ff.spef $$(CONSTRAINTS) $$(FLOW_SCRIPTS) $$(BUILD)/platform/ready,$$(ROUTER_VERSION))

$(2)/rxe_func.sdc: $(2)/inputs.sha
	sed '/set_driving_cell/d' constraints/rxe_common.sdc > $$(@D)/rxe_common.sdc
	sed 's|^source constraints/rxe_common.sdc$$$$|source $$(@D)/rxe_common.sdc|' $$(SDC_FUNC) > $$@
	! grep -n 'constraints/rxe_common.sdc\|set_driving_cell' $$@

$(2)/rxe_ss.lib: $(2)/rxe_func.sdc
	$$(call logged,IN_DB=$(1)/rxe.odb SDC=$$< SPEF=$(1)/rxe_ss.spef CORNER=ss ABSTRACT=1 OUT_DIR=$$(@D) $$(ROUTER) -log $$(@D)/views_ss.log flow/views.tcl,$$(@D)/views_ss.out)

$(2)/rxe_tt.lib: $(2)/rxe_func.sdc
	$$(call logged,IN_DB=$(1)/rxe.odb SDC=$$< SPEF=$(1)/rxe_tt.spef CORNER=tt OUT_DIR=$$(@D) $$(ROUTER) -log $$(@D)/views_tt.log flow/views.tcl,$$(@D)/views_tt.out)

$(2)/rxe_ff.lib: $(2)/rxe_func.sdc
	$$(call logged,IN_DB=$(1)/rxe.odb SDC=$$< SPEF=$(1)/rxe_ff.spef CORNER=ff OUT_DIR=$$(@D) $$(ROUTER) -log $$(@D)/views_ff.log flow/views.tcl,$$(@D)/views_ff.out)
endef

$(eval $(call views_rules,$(BUILD)/final,$(BUILD)/views))

# Equivalence of the placed netlist
equiv-place: $(BUILD)/equiv-place/passed

$(BUILD)/equiv-place/inputs.sha: $(BUILD)/place/rxe.odb $(BUILD)/reference/rxe.v FORCE
	$(call hash_inputs,$(BUILD)/place/rxe.v $(BUILD)/reference/rxe.v $(BUILD)/reference/rxe.findings $(PROVE_SCRIPT),$(EQUIVALENCE_VERSION))

$(BUILD)/equiv-place/passed: $(BUILD)/equiv-place/inputs.sha
	rm -f $@
	$(call logged,$(PROVE) $(@D)/run $(BUILD)/reference/rxe.v $(BUILD)/place/rxe.v - $(PROVE_ARGS),$(@D)/prove.log)
	cp $< $@
	tail -n 1 $(@D)/prove.log

# One bench run in the simulator, as in TEST=workload SEED=2 make sim
TEST ?= smoke
SEED ?= 1
BENCH_FILES := tb/rxe_program.sv tb/rxe_model.sv tb/rxe_bench.sv $(sort $(wildcard tests/cases/*.sv)) $(sort $(wildcard tb/models/*.sv)) $(RTL) tb/rxe_tb.sv

sim:
	$(SIMULATE) $(BENCH_FILES) --top rxe_tb +test=$(TEST) +seed=$(SEED) +revision=$$(( $(RTL_REVISION) ))

# Own checks: scan shift through every chain, and no unknown control output after reset

.PHONY: scan-place xcheck-rtl xcheck-place
scan-place: $(BUILD)/place/rxe.odb
	$(SCAN_SIM) $(BUILD)/place/rxe.v $(BUILD)/place/scan_chains.txt $(BUILD)/scan-place

xcheck-rtl:
	$(XCHECK) $(OWN_RTL) $(OWN)/xcheck-rtl

xcheck-place: $(BUILD)/place/rxe.odb
	$(XCHECK) $(BUILD)/place/rxe.v $(BUILD)/xcheck-place

# The same on the final layout, with its floorplan and memory map
.PHONY: scan-final xcheck-final floorplan-final own-final
scan-final: $(FINAL)/rxe.odb
	$(SCAN_SIM) $(FINAL)/rxe.v $(CHAINS) $(OWN)/scan-final

xcheck-final: $(FINAL)/rxe.odb
	$(XCHECK) $(FINAL)/rxe.v $(OWN)/xcheck-final

floorplan-final: $(FINAL)/rxe.odb
	$(call logged,DEF=$(FINAL)/rxe.def STAGE=final CHAINS=$(CHAINS) $(ROUTER) scripts/check_floorplan.tcl,$(FINAL)/check_floorplan.log)
	tail -n 1 $(FINAL)/check_floorplan.log

# Timing across the block's boundary: a small top timed through the timing view and flat, at SS and FF
.PHONY: boundary-final
boundary-final: $(VIEWS)/rxe_ss.lib $(VIEWS)/rxe_ff.lib
	mkdir -p $(OWN)/boundary
	for corner in ss ff; do \
	    CORNER=$$corner VIEW=$(VIEWS)/rxe_$$corner.lib NETLIST=$(FINAL)/rxe.v \
	        SPEF=$(FINAL)/rxe_$$corner.spef REPORT=$(OWN)/boundary/$$corner.rpt \
	        $(ROUTER) scripts/boundary_check.tcl > $(OWN)/boundary/$$corner.log 2>&1 \
	        || { tail -n 30 $(OWN)/boundary/$$corner.log; echo "failed: see $(OWN)/boundary/$$corner.log"; exit 1; }; \
	    tail -n 1 $(OWN)/boundary/$$corner.log; \
	done

# Scan enable tree and its slack in the shift mode
.PHONY: scan-enable-final
scan-enable-final: $(FINAL)/rxe.odb
	$(call logged,IN_DB=$(FINAL)/rxe.odb SDC=$(SDC_SHIFT) SPEF_SS=$(FINAL)/rxe_ss.spef SPEF_FF=$(FINAL)/rxe_ff.spef REPORT=$(FINAL)/scan_enable.rpt $(ROUTER) scripts/scan_enable_report.tcl,$(FINAL)/scan_enable.log)
	cat $(FINAL)/scan_enable.rpt

# Hold repair by stage and class, and the terms of hold at every scan input, on the final parasitics
.PHONY: hold-report-final
hold-report-final: $(FINAL)/rxe.odb
	$(call logged,IN_DB=$(FINAL)/rxe.odb SDC=$(SDC_FLOW) SPEF_SS=$(FINAL)/rxe_ss.spef SPEF_FF=$(FINAL)/rxe_ff.spef STAGES="cts=$(BUILD)/cts/rxe.def route=$(BUILD)/route/rxe.def eco=$(BUILD)/eco/rxe.def leakage=$(BUILD)/leakage/rxe.def" HOLD_CELLS_MAX=$(HOLD_CELLS_MAX) REPORT=$(FINAL)/hold.rpt CSV=$(FINAL)/hold.csv $(ROUTER) scripts/hold_report.tcl,$(FINAL)/hold_report.log)
	sed -n '1,/^Register data/p' $(FINAL)/hold.rpt

# Bounds on the core clock of the routed layout in the functional mode (the plan's targets of release 3.1):
# skew at the registers at SS and at FF, mean insertion at SS less the macro gates' own delay, and port skew.
# A bound that the layout misses after the attempts of the clock tree record stands in CLOCK_MISSES, and the
# check then passes only while exactly those bounds fail.
HOLD_CELLS_MAX := 3276
CLOCK_BOUNDS := skew=20.2 insertion=347.3 port_skew=10.7
CLOCK_MISSES :=
.PHONY: clock-bounds-final
clock-bounds-final: $(FINAL)/rxe.odb
	mkdir -p $(OWN)/clock-bounds
	IN_DB=$(FINAL)/rxe.odb SDC=$(SDC_FUNC) SPEF_SS=$(FINAL)/rxe_ss.spef SPEF_FF=$(FINAL)/rxe_ff.spef BOUNDS="$(CLOCK_BOUNDS)" \
	    REPORT=$(OWN)/clock-bounds/clocks.rpt $(ROUTER) scripts/clock_report.tcl > $(OWN)/clock-bounds/clocks.log 2>&1; \
	    status=$$?; sed -n '/^clk against its bounds/,$$p' $(OWN)/clock-bounds/clocks.rpt; \
	    grep -q "^PASS: every macro leads" $(OWN)/clock-bounds/clocks.rpt || { echo "clock report gave no verdict" >&2; exit 1; }; \
	    failed=$$(sed -n 's/^FAIL: \([a-z_]*\) is .*/\1/p' $(OWN)/clock-bounds/clocks.rpt | sort | tr '\n' ' '); \
	    listed=$$(echo $(CLOCK_MISSES) | tr ' ' '\n' | sort | tr '\n' ' '); \
	    failed=$$(echo $$failed); listed=$$(echo $$listed); \
	    if [ "$$failed" != "$$listed" ]; then echo "clock bounds failing: $$failed; listed misses: $$listed" >&2; exit 1; fi; \
	    if [ -n "$$failed" ] && [ $$status -ne 1 ]; then echo "clock report ended with $$status" >&2; exit 1; fi; \
	    if [ -z "$$failed" ] && [ $$status -ne 0 ]; then echo "clock report ended with $$status" >&2; exit 1; fi; \
	    echo "clock bounds: listed misses $${listed:-none}"

# The core clock by register group and clock gate, at the tree stage and routed (runs/clock-tree.rst)
.PHONY: clock-groups-final
clock-groups-final: $(FINAL)/rxe.odb
	mkdir -p $(OWN)/clock-groups
	$(call logged,IN_DB=$(BUILD)/cts/rxe.odb SDC=$(SDC_FLOW) REPORT=$(OWN)/clock-groups/cts.rpt CSV=$(OWN)/clock-groups/cts.csv $(ROUTER) scripts/clock_groups.tcl,$(OWN)/clock-groups/cts.log)
	$(call logged,IN_DB=$(FINAL)/rxe.odb SDC=$(SDC_FLOW) SPEF_SS=$(FINAL)/rxe_ss.spef SPEF_FF=$(FINAL)/rxe_ff.spef REPORT=$(OWN)/clock-groups/final.rpt CSV=$(OWN)/clock-groups/final.csv $(ROUTER) scripts/clock_groups.tcl,$(OWN)/clock-groups/final.log)
	sed -n '/^group  *registers/,/^skew at ff/p' $(OWN)/clock-groups/final.rpt

# Directed run of compare reads at every offset of a row on both pipes, beside row writes of the same pipe,
# on the RTL, the synthesized netlist and the final netlist (tests/payload)
.PHONY: payload-reads-final
payload-reads-final: $(FINAL)/rxe.odb
	$(PAYLOAD_READS) $(OWN_RTL) tests/payload/payload_reads_tb.sv $(OWN)/payload-reads-rtl
	$(PAYLOAD_READS) $(BUILD)/synth/rxe.v tests/payload/payload_reads_tb.sv $(OWN)/payload-reads-synth
	$(PAYLOAD_READS) $(FINAL)/rxe.v tests/payload/payload_reads_tb.sv $(OWN)/payload-reads-final

# The directed run must fail on the planted wrong bank select, with its own FAIL line
.PHONY: payload-reads-fault
payload-reads-fault:
	rm -rf $(OWN)/payload-fault && mkdir -p $(OWN)/payload-fault && cp -r $(OWN_RTL) $(OWN)/payload-fault/rtl
	cd $(OWN)/payload-fault && patch -p1 -s < $(CURDIR)/tests/payload/wrong_bank.patch
	if $(PAYLOAD_READS) $(OWN)/payload-fault/rtl tests/payload/payload_reads_tb.sv $(OWN)/payload-fault/run \
	    > $(OWN)/payload-fault/run.log 2>&1; then \
	    echo "directed payload read run passed on tests/payload/wrong_bank.patch" >&2; exit 1; fi
	grep -q "^PAYLOAD READS FAIL, [0-9]* failures" $(OWN)/payload-fault/run/payload_reads.log || \
	    { echo "directed payload read run did not reach a verdict on tests/payload/wrong_bank.patch" >&2; exit 1; }
	echo "directed payload read run caught tests/payload/wrong_bank.patch: $$(grep '^PAYLOAD READS FAIL' $(OWN)/payload-fault/run/payload_reads.log)"

# Worst slack through each interface's ports in the functional mode, setup at SS and hold at FF, a corner a session
.PHONY: port-margins-final
port-margins-final: $(FINAL)/rxe.odb
	for corner in ss ff; do \
	    IN_DB=$(FINAL)/rxe.odb SDC=$(SDC_FUNC) SPEF=$(FINAL)/rxe_$$corner.spef CORNER=$$corner \
	        REPORT=$(FINAL)/port_margins_$$corner.rpt $(ROUTER) scripts/port_margins.tcl \
	        > $(FINAL)/port_margins_$$corner.log 2>&1 \
	        || { tail -n 20 $(FINAL)/port_margins_$$corner.log; exit 1; }; \
	    cat $(FINAL)/port_margins_$$corner.rpt; \
	done

# Equivalence of the final netlist with every revision pair swapped against the RTL with the complemented
# revision. Each bit's logic ends at its own read data flop, so this and the proof of the layout as built
# cover every value that metal can give the revision.
SWAPPED := $(OWN)/revision-swapped
SWAPPED_RTL = $(addprefix $(SWAPPED)/rtl/,$(notdir $(SWAP_RTL)))

.PHONY: equiv-revision
equiv-revision: $(SWAPPED)/passed

$(SWAPPED)/rtl/inputs.sha: FORCE
	$(call hash_inputs,$(SWAP_RTL),echo revision $(SWAPPED_REVISION))

$(SWAPPED)/rtl/ready: $(SWAPPED)/rtl/inputs.sha
	test -n "$(SWAPPED_REVISION)" || { echo "no revision found in $(REVISION_SOURCE)" >&2; exit 1; }
	rm -f $(@D)/*.sv
	cp $(SWAP_RTL) $(@D)/
	sed -i "s/REVISION = 8'h[0-9A-Fa-f][0-9A-Fa-f];/REVISION = 8'h$(SWAPPED_REVISION);/" $(@D)/rxe_reg_port.sv
	grep -q "REVISION = 8'h$(SWAPPED_REVISION);" $(@D)/rxe_reg_port.sv
	cp $< $@

$(SWAPPED)/reference/rxe.v: $(SWAPPED)/rtl/ready $(BUILD)/platform/ready
	mkdir -p $(@D)
	$(call logged,$(call reference,$(@D),$(SWAPPED_RTL)),$(@D)/reference.log)

$(SWAPPED)/inputs.sha: $(FINAL)/rxe.odb $(SWAPPED)/reference/rxe.v FORCE
	$(call hash_inputs,$(FINAL)/rxe_revision_swapped.v $(SWAPPED)/reference/rxe.v $(PROVE_SCRIPT),$(EQUIVALENCE_VERSION))

$(SWAPPED)/passed: $(SWAPPED)/inputs.sha
	rm -f $@
	$(call logged,$(PROVE) $(@D)/run $(SWAPPED)/reference/rxe.v $(FINAL)/rxe_revision_swapped.v - $(PROVE_ARGS),$(@D)/prove.log)
	cp $< $@
	tail -n 1 $(@D)/prove.log

# Spare cells and revision tie cells against the record that placement wrote; a change list given as
# SPARES_USED names the spares that a metal-only change connected.
.PHONY: spare-check-final
spare-check-final: $(FINAL)/rxe.odb
	$(call logged,DEF=$(FINAL)/rxe.def RECORD=$(BUILD)/place/spares.txt CHAINS=$(CHAINS) REVISION=$(RTL_REVISION) USED=$(SPARES_USED) $(ROUTER) scripts/spare_check.tcl,$(FINAL)/spare_check.log)
	tail -n 1 $(FINAL)/spare_check.log

own-final: spare-check-final scan-final xcheck-rtl xcheck-final floorplan-final scan-enable-final boundary-final \
           hold-report-final port-margins-final equiv-revision freeze-edges-final freeze-edges-faults \
           clock-bounds-final clock-groups-final payload-reads-final payload-reads-fault

# Equivalence of the routed netlist
equiv-final: $(BUILD)/equiv-final/passed

$(BUILD)/equiv-final/inputs.sha: $(BUILD)/final/rxe.odb $(BUILD)/reference/rxe.v FORCE
	$(call hash_inputs,$(BUILD)/final/rxe.v $(BUILD)/reference/rxe.v $(BUILD)/reference/rxe.findings $(PROVE_SCRIPT),$(EQUIVALENCE_VERSION))

$(BUILD)/equiv-final/passed: $(BUILD)/equiv-final/inputs.sha
	rm -f $@
	$(call logged,$(PROVE) $(@D)/run $(BUILD)/reference/rxe.v $(BUILD)/final/rxe.v - $(PROVE_ARGS),$(@D)/prove.log)
	cp $< $@
	tail -n 1 $(@D)/prove.log

# Checks through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-bench

early: $(BUILD)/place/rxe.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/rxe.def --out build/signoff-early

# Whole sign-off: every stage from a clean checkout, the sign-off command, the own checks, the power tables
# from the sign-off power check, and the hand-off set.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
# The own checks run even when the command fails, and either failure fails the target.
signoff: views gds equiv-synth equiv-final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff || status=1; \
	$(MAKE) own-final || status=1; \
	$(MAKE) power-report || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# Hand-off set for chip integration, from the build in place. The manifest names the commit, the verdict of
# the last sign-off run in build/signoff and a checksum of every file.
HANDOFF := build/handoff
HANDOFF_FILES := rxe.gds rxe.lef rxe.v rxe_power.v rxe_ss.spef rxe_tt.spef rxe_ff.spef rxe_ss.lib rxe_tt.lib \
                 rxe_ff.lib rxe_func.sdc rxe_shift.sdc scan_chains.txt memory_map.csv

.PHONY: handoff
handoff: $(VIEWS)/rxe_ss.lib $(VIEWS)/rxe_tt.lib $(VIEWS)/rxe_ff.lib $(FINAL)/rxe.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work
	cp $(FINAL)/rxe.gds $(FINAL)/rxe.v $(FINAL)/rxe_power.v $(HANDOFF)/
	cp $(FINAL)/rxe_ss.spef $(FINAL)/rxe_tt.spef $(FINAL)/rxe_ff.spef $(HANDOFF)/
	cp $(VIEWS)/rxe.lef $(VIEWS)/rxe_ss.lib $(VIEWS)/rxe_tt.lib $(VIEWS)/rxe_ff.lib $(HANDOFF)/
	cp $(CHAINS) $(HANDOFF)/
	sed '/set_driving_cell/d' constraints/rxe_common.sdc > $(HANDOFF)/work/rxe_common.sdc
	for mode in func shift; do \
	    sed 's|^source constraints/rxe_common.sdc$$|source $(HANDOFF)/work/rxe_common.sdc|' constraints/rxe_$$mode.sdc \
	        > $(HANDOFF)/work/rxe_$$mode.sdc || exit 1; \
	    IN_DB=$(FINAL)/rxe.odb SDC=$(HANDOFF)/work/rxe_$$mode.sdc SPEF=$(FINAL)/rxe_ss.spef \
	        OUT=$(HANDOFF)/rxe_$$mode.sdc $(ROUTER) scripts/handoff_sdc.tcl > $(HANDOFF)/work/sdc_$$mode.log 2>&1 \
	        || { tail -n 20 $(HANDOFF)/work/sdc_$$mode.log; exit 1; }; \
	done
	$(call logged,DEF=$(FINAL)/rxe.def README=README.rst OUT=$(HANDOFF)/memory_map.csv $(ROUTER) scripts/memory_map.tcl,$(HANDOFF)/work/memory_map.log)
	tail -n 1 $(HANDOFF)/work/memory_map.log
	rm -rf $(HANDOFF)/work
	{ echo "rxe hand-off set"; \
	  echo "commit $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ', with uncommitted changes')"; \
	  echo "sign-off $$(sed -n 's/.*"verdict": *"\([A-Z]*\)".*/\1/p' $(SIGNOFF_REPORT) 2>/dev/null | head -n 1 || true) ($(SIGNOFF_REPORT))"; \
	  echo ""; \
	  cd $(HANDOFF) && sha256sum $(HANDOFF_FILES); } > $(HANDOFF)/MANIFEST
	! grep -q '^sign-off  ' $(HANDOFF)/MANIFEST || { echo "no sign-off verdict in $(SIGNOFF_REPORT)" >&2; exit 1; }
	cat $(HANDOFF)/MANIFEST

# Metal-only ECO stage
# Usage: $(call metal_eco_rules,FOLDER,CHANGE_LIST,PREREQUISITE). The stage applies a change list of
# "connect INSTANCE/PIN NET" lines to the final layout in build/rxe/final and routes only the changed nets. No
# cell is added, moved, resized or removed, fill included. It writes FOLDER/final, with the GDS.
define metal_eco_rules
$(1)/final/inputs.sha: $$(BUILD)/final/rxe.odb $(2) $(3) FORCE
	$$(call hash_inputs,$$(BUILD)/final/rxe.def $(2) $$(CONSTRAINTS) $$(FLOW_SCRIPTS) $$(METAL_ECO_SCRIPTS) $$(BUILD)/platform/ready,$$(ROUTER_VERSION))

$(1)/final/rxe.odb: $(1)/final/inputs.sha
	$$(call logged,IN_DEF=$$(BUILD)/final/rxe.def CHANGES=$(2) SDC=$$(SDC_FLOW) OUT_DIR=$$(@D) $$(ROUTER) -log $$(@D)/metal_eco.log flow/metal_eco.tcl,$$(@D)/metal_eco.out)
	sed -n -e '/^changes applied/,/in the routing session$$$$/p' -e '/^failing ends/p' -e '/^revision pairs swapped/,/^hold at ff/p' $$(@D)/metal_eco.rpt

$(1)/gds/inputs.sha: $(1)/final/rxe.odb FORCE
	$$(call hash_inputs,$(1)/final/rxe.def flow/merge_gds.py $$(BUILD)/platform/ready,klayout -v)

$(1)/final/rxe.gds: $(1)/gds/inputs.sha
	$$(call logged,klayout -zz -rd def_file=$(1)/final/rxe.def -rd out_file=$$@ -rd platform_dir=$$(PLATFORM_DIR) -rd top=rxe -rd lefs="$$(GDS_LEFS)" -rd gds_files="$$(GDS_CELLS)" -rd black_boxes='fakeram_.*' -r flow/merge_gds.py,$(1)/gds/merge.log)
endef

# Equivalence of a netlist with the reference of an RTL copy
# Usage: $(call prove_rules,FOLDER,REFERENCE_FOLDER,NETLIST,STAGES)
define prove_rules
$(1)/inputs.sha: $(3) $(2)/rxe.v FORCE
	$$(call hash_inputs,$(3) $(2)/rxe.v $(2)/rxe.findings $$(PROVE_SCRIPT),$$(EQUIVALENCE_VERSION))

$(1)/passed: $(1)/inputs.sha
	rm -f $$@
	$$(call logged,$$(PROVE) $$(@D)/run $(2)/rxe.v $(3) $(4) $$(PROVE_ARGS),$$(@D)/prove.log)
	cp $$< $$@
	tail -n 1 $$(@D)/prove.log
endef

# make metal-eco METAL_ECO_CHANGES=FILE: any change list on the final layout, into build/rxe-metal-eco
METAL_ECO := build/rxe-metal-eco
METAL_ECO_CHANGES ?=
.PHONY: metal-eco
metal-eco:
	@test -n "$(METAL_ECO_CHANGES)" || { echo "metal-eco needs a change list: METAL_ECO_CHANGES=FILE" >&2; exit 1; }
	$(MAKE) $(METAL_ECO)/final/rxe.gds
ifneq ($(METAL_ECO_CHANGES),)
$(eval $(call metal_eco_rules,$(METAL_ECO),$(METAL_ECO_CHANGES),))
endif

# Revision rehearsal: the next revision number set on a copy of the final layout through the metal-only
# stage, so that the next metal-only change starts from a stage seen to work on this layout. The change list
# is the one that scripts/revision_changes.tcl writes; the copy's final netlist is proved equal to the RTL
# with the next number, and the GDS may differ from the base's in metal and via layers only.
REHEARSAL := build/rxe-rehearsal
REHEARSAL_REVISION = $(shell test -n "$(RTL_REVISION)" && echo $$(( $(RTL_REVISION) + 1 )))
REHEARSAL_RTL = $(addprefix $(REHEARSAL)/rtl/,$(notdir $(RTL)))

.PHONY: rehearsal
rehearsal: $(REHEARSAL)/final/rxe.gds $(REHEARSAL)/equiv-final/passed
	$(call logged,klayout -zz -rd before=$(BUILD)/final/rxe.gds -rd after=$(REHEARSAL)/final/rxe.gds -rd top=rxe -rd report=$(REHEARSAL)/final/gds_compare.rpt -rd names=$(PLATFORM_DIR)/KLayout/asap7.lyp -r scripts/gds_compare.py,$(REHEARSAL)/final/gds_compare.log)
	cat $(REHEARSAL)/final/gds_compare.rpt

$(REHEARSAL)/changes.sha: $(BUILD)/final/rxe.odb FORCE
	$(call hash_inputs,$(BUILD)/final/rxe.def scripts/revision_changes.tcl $(BUILD)/platform/ready,echo revision $(REHEARSAL_REVISION))

$(REHEARSAL)/changes.txt: $(REHEARSAL)/changes.sha
	test -n "$(REHEARSAL_REVISION)" || { echo "no revision found in $(REVISION_SOURCE)" >&2; exit 1; }
	$(call logged,DEF=$(BUILD)/final/rxe.def REVISION=$(REHEARSAL_REVISION) OUT=$@ $(ROUTER) scripts/revision_changes.tcl,$(REHEARSAL)/revision_changes.log)

$(REHEARSAL)/rtl/inputs.sha: FORCE
	$(call hash_inputs,$(RTL),echo revision $(REHEARSAL_REVISION))

$(REHEARSAL)/rtl/ready: $(REHEARSAL)/rtl/inputs.sha
	rm -f $(@D)/*.sv
	cp $(RTL) $(@D)/
	sed -i "s/REVISION = 8'h[0-9A-Fa-f][0-9A-Fa-f];/REVISION = 8'h$$(printf '%02X' $(REHEARSAL_REVISION));/" $(@D)/rxe_reg_port.sv
	grep -q "REVISION = 8'h$$(printf '%02X' $(REHEARSAL_REVISION));" $(@D)/rxe_reg_port.sv
	cp $< $@

$(REHEARSAL)/reference/rxe.v: $(REHEARSAL)/rtl/ready $(BUILD)/platform/ready
	mkdir -p $(@D)
	$(call logged,$(call reference,$(@D),$(REHEARSAL_RTL)),$(@D)/reference.log)

$(eval $(call metal_eco_rules,$(REHEARSAL),$(REHEARSAL)/changes.txt,))
$(eval $(call prove_rules,$(REHEARSAL)/equiv-final,$(REHEARSAL)/reference,$(REHEARSAL)/final/rxe.v,-))

# Directed run of the counter freeze at every edge from W - 1 to W + 4 of each kind of write to 0x000C, with
# resets around the write, on the RTL and on the final netlist (tests/freeze)
.PHONY: freeze-edges-final
freeze-edges-final: $(FINAL)/rxe.odb
	$(FREEZE_EDGES) $(OWN_RTL) tests/freeze/freeze_edges_tb.sv $(OWN)/freeze-edges-rtl
	$(FREEZE_EDGES) $(FINAL)/rxe.v tests/freeze/freeze_edges_tb.sv $(OWN)/freeze-edges-final

# The directed run must fail on each planted fault of tests/freeze, with its own FAIL line
FREEZE_FAULTS := freeze_bit pipe_freeze_late
.PHONY: freeze-edges-faults
freeze-edges-faults:
	for fault in $(FREEZE_FAULTS); do \
	    rm -rf $(OWN)/freeze-fault-$$fault && mkdir -p $(OWN)/freeze-fault-$$fault && \
	    cp -r $(OWN_RTL) $(OWN)/freeze-fault-$$fault/rtl && \
	    (cd $(OWN)/freeze-fault-$$fault && patch -p1 -s < $(CURDIR)/tests/freeze/$$fault.patch) || exit 1; \
	    if $(FREEZE_EDGES) $(OWN)/freeze-fault-$$fault/rtl tests/freeze/freeze_edges_tb.sv $(OWN)/freeze-fault-$$fault/run \
	        > $(OWN)/freeze-fault-$$fault/run.log 2>&1; then \
	        echo "directed freeze run passed on tests/freeze/$$fault.patch" >&2; exit 1; fi; \
	    grep -q "^FREEZE EDGES FAIL" $(OWN)/freeze-fault-$$fault/run/freeze_edges.log || \
	        { echo "directed freeze run did not reach a verdict on $$fault" >&2; exit 1; }; \
	    echo "directed freeze run caught tests/freeze/$$fault.patch: $$(grep '^FREEZE EDGES FAIL' $(OWN)/freeze-fault-$$fault/run/freeze_edges.log)"; \
	done

# Power by unit and part, and each clock gate's enable duty, from the sign-off power check's instance report
# and activity; the macros' stated powers are the specification's, read from the locked limits.
POWER_RUN := build/signoff
# Bounds on the clock gates' enable duty in the locked workload: bytecode bank 1 is never read, a payload bank is
# read only by the compares whose bytes it holds (release 3.0's banks, read by every compare, were open 97% of
# cycles), the stacks and the storage gates are open in a small share of cycles, and no gate may be open all the
# time.
GATE_DUTY_BOUNDS := --max-duty 'u_pipe*.u_bytecode.u_bank1.u_gate.u_icg=0.05' \
                    --max-duty 'u_pipe*.u_payload.u_bank_*.u_gate.u_icg=0.75' \
                    --max-duty 'u_pipe*.u_stack.u_bank.u_gate.u_icg=0.5' \
                    --max-duty 'u_loader.*=0.5' --max-duty 'u_dispatch.*=0.5' --max-duty 'u_reports.*=0.5' \
                    --max-duty 'u_pipe*.g_context*=0.5' --max-duty 'u_pipe*.u_report_gate.u_icg=0.5' \
                    --max-duty '*=0.99'
STATED_POWER = $(shell python3 -c 'import tomllib; power = tomllib.load(open("signoff/rxe.limits.toml", "rb"))["power"]["macro_mw"]; print(" ".join("--stated %s=%s" % item for item in sorted(power.items())))')
.PHONY: power-report power-scripts-check
power-report: power-scripts-check
	mkdir -p $(OWN)/power
	python3 scripts/power_table.py $(POWER_RUN)/power/instances.tsv $(FINAL)/rxe.v --report $(POWER_RUN)/report.json \
	    $(STATED_POWER) --output $(OWN)/power/power_table.txt
	python3 scripts/gate_duty.py $(FINAL)/rxe.v $(POWER_RUN)/activity/activity.tcl $(GATE_DUTY_BOUNDS) \
	    --output $(OWN)/power/gate_duty.txt
	cat $(OWN)/power/power_table.txt
	sed -n '/^Flip-flops in all/,$$p' $(OWN)/power/gate_duty.txt

# The power scripts pass on a small netlist and fail with the expected reason on each bad copy
power-scripts-check:
	python3 scripts/power_table.py tests/power/instances.tsv tests/power/small.v --report tests/power/report.json --stated fakeram_256x64=1.69 > /dev/null
	python3 scripts/gate_duty.py tests/power/small.v tests/power/activity.tcl > /dev/null
	python3 scripts/power_table.py tests/power/instances_text_power.tsv tests/power/small.v --stated fakeram_256x64=1.69 2>&1 >/dev/null | grep "is not a number"
	python3 scripts/power_table.py tests/power/instances_no_leakage.tsv tests/power/small.v --stated fakeram_256x64=1.69 2>&1 >/dev/null | grep "lacks the column leakage_w"
	python3 scripts/power_table.py tests/power/instances.tsv tests/power/small.v --report tests/power/report.json --stated fakeram_256x64=1.5 2>&1 >/dev/null | grep "adds up to"
	python3 scripts/gate_duty.py tests/power/small.v tests/power/activity_no_enable.tcl 2>&1 >/dev/null | grep "no activity entry for u_unit.u_gate.u_icg.ENA"
	python3 scripts/gate_duty.py tests/power/small.v tests/power/activity.tcl --max-duty '*=0.01' 2>&1 >/dev/null | grep "over its bound of 0.010"
	python3 scripts/gate_duty.py tests/power/small.v tests/power/activity.tcl --max-duty 'u_none*=0.5' 2>&1 >/dev/null | grep "matches no clock gate"


# Commands of the machine that the build needs
.PHONY: tools-present
tools-present:
	@for command in $(TOOL_COMMANDS) signoff verilator openroad klayout yosys; do \
	    command -v $$command >/dev/null || { echo "missing command: $$command" >&2; exit 1; }; \
	done

# Continuous integration
ci:
	$(MAKE) bench
	$(MAKE) power-scripts-check
	$(MAKE) synth
	$(MAKE) equiv-synth
	$(MAKE) place
	$(MAKE) equiv-place
	$(MAKE) early

clean:
	rm -rf $(BUILD) $(REHEARSAL) $(PLATFORM_DIR) build/signoff-bench build/signoff-early

FORCE:
