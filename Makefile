# rxe build, from the platform copy to the hand-off set, and its checks
# rtl/, tb/ and the flow build release 2.1's layout, which is checked against that release's manifest.
# Release 2.2 is a metal-only change on it, with its RTL and bench patched in copies (eco/counter-freeze).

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
CHECK_SCRIPTS := scripts/spare_check.tcl scripts/spare_use.tcl scripts/freeze_edges.tcl
FLOW_SCRIPTS := $(sort $(filter-out $(METAL_ECO_SCRIPTS) $(CHECK_SCRIPTS),$(wildcard flow/*.tcl scripts/*.tcl)))
# Layout, views, RTL and output folder that the own checks and the hand-off take; the release 2.2 targets
# give them their own.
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

all: equiv-synth equiv-place early equiv-final gds views base-check sources-2.2 layout-2.2 equiv-2.2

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

# Fill, final database, netlists, parasitics and a picture
final: $(BUILD)/final/rxe.odb

$(BUILD)/final/inputs.sha: $(BUILD)/eco/rxe.odb FORCE
	$(call hash_inputs,$(BUILD)/eco/rxe.def $(CONSTRAINTS) $(FLOW_SCRIPTS) $(BUILD)/platform/ready,$(ROUTER_VERSION))

$(BUILD)/final/rxe.odb: $(BUILD)/final/inputs.sha
	$(call logged,IN_DB=$(BUILD)/eco/rxe.odb SDC=$(SDC_FLOW) OUT_DIR=$(@D) $(ROUTER) -log $(@D)/final.log flow/final.tcl,$(@D)/final.out)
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
	$(SIMULATE) $(BENCH_FILES) --top rxe_tb +test=$(TEST) +seed=$(SEED)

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
	$(call logged,IN_DB=$(FINAL)/rxe.odb SDC=$(SDC_FLOW) SPEF_SS=$(FINAL)/rxe_ss.spef SPEF_FF=$(FINAL)/rxe_ff.spef STAGES="cts=$(BUILD)/cts/rxe.def route=$(BUILD)/route/rxe.def eco=$(BUILD)/eco/rxe.def" REPORT=$(FINAL)/hold.rpt CSV=$(FINAL)/hold.csv $(ROUTER) scripts/hold_report.tcl,$(FINAL)/hold_report.log)
	sed -n '1,/^Register data/p' $(FINAL)/hold.rpt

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
           hold-report-final port-margins-final equiv-revision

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

# Whole sign-off: every stage from a clean checkout, the sign-off command and the own checks on release 2.1's
# layout and on release 2.2's, then release 2.2's hand-off set.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
# The own checks run even when the command fails, and either failure fails the target.
signoff: views gds equiv-synth equiv-final base-check sources-2.2 layout-2.2 equiv-2.2
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff || status=1; \
	$(MAKE) own-final || status=1; \
	signoff run $(R22_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff-2.2 || status=1; \
	$(MAKE) own-2.2 || status=1; \
	$(MAKE) handoff-2.2 || status=1; \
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

# Release 2.1's layout against its release
# The rebuilt base must be release 2.1's layout file for file: the GDS, the final netlist and the chain file
# carry the checksums of that release's hand-off manifest, as its run record lists them.
RELEASE_2_1_RECORD := runs/release-2.1.rst
.PHONY: base-check
base-check: $(BUILD)/base-check/passed

$(BUILD)/base-check/passed: $(BUILD)/final/rxe.gds $(RELEASE_2_1_RECORD)
	mkdir -p $(@D)
	rm -f $@
	for file in $(BUILD)/final/rxe.gds $(BUILD)/final/rxe.v $(BUILD)/cts/scan_chains.txt; do \
	    expected=$$(sed -n "s/^ *\([0-9a-f]\{64\}\)  $$(basename $$file)\$$/\1/p" $(RELEASE_2_1_RECORD)); \
	    actual=$$(sha256sum $$file | cut -d' ' -f1); \
	    if [ -z "$$expected" ] || [ "$$expected" != "$$actual" ]; then \
	        echo "base check: $$file is $$actual, release 2.1 has '$$expected'" >&2; exit 1; \
	    fi; \
	    echo "base check: $$file equals release 2.1 ($$actual)"; \
	done > $@.new
	mv $@.new $@
	cat $@

# Release 2.2: the counter freeze, a metal-only change on release 2.1's layout
# eco/counter-freeze holds the RTL patch, the bench patch and the change list. The patches apply to copies of
# rtl/, tb/ and tests/ in build/rxe-2.2; the change list goes onto the base's final layout once base-check
# has passed. The revision lines of the list are those that scripts/revision_changes.tcl writes for
# revision 2, which revision-changes-2.2 confirms.
R22 := build/rxe-2.2
R22_ECO := eco/counter-freeze
R22_RTL := $(addprefix $(R22)/,$(RTL))
R22_CHANGES := $(R22_ECO)/changes.txt
R22_SIGNOFF_CONFIG := signoff/rxe_2_2.toml
BENCH_TREE := $(sort $(wildcard tb/*.sv tb/models/*.sv tests/cases/*.sv))
# The bench run that carries the freeze checks takes the place of the run whose traffic it repeats first,
# since the bench has twelve runs at most.
R22_RUN_FROM := +test=random +seed=2
R22_RUN_TO := +test=counter_freeze +seed=2
R22_OWN := FINAL=$(R22)/final VIEWS=$(R22)/views OWN=$(R22) OWN_RTL=$(R22)/rtl SWAP_RTL="$(R22_RTL)" \
           REVISION_SOURCE=$(R22)/rtl/rxe_reg_port.sv SPARES_USED=$(R22_CHANGES) \
           SIGNOFF_REPORT=build/signoff-2.2/report.json

.PHONY: sources-2.2 layout-2.2 equiv-2.2 own-2.2 handoff-2.2 bench-2.2 revision-changes-2.2
sources-2.2: $(R22)/design.json

$(R22)/sources/inputs.sha: FORCE
	$(call hash_inputs,$(RTL) $(BENCH_TREE) $(R22_ECO)/rtl.patch $(R22_ECO)/bench.patch,true)

$(R22)/sources/ready: $(R22)/sources/inputs.sha
	rm -rf $(R22)/rtl $(R22)/tb $(R22)/tests
	mkdir -p $(R22)/rtl $(R22)/tb/models $(R22)/tests/cases
	cp $(RTL) $(R22)/rtl/
	cp $(wildcard tb/*.sv) $(R22)/tb/
	cp $(wildcard tb/models/*.sv) $(R22)/tb/models/
	cp $(wildcard tests/cases/*.sv) $(R22)/tests/cases/
	patch -p1 -s --no-backup-if-mismatch -d $(R22) < $(R22_ECO)/rtl.patch
	patch -p1 -s --no-backup-if-mismatch -d $(R22) < $(R22_ECO)/bench.patch
	cp $< $@

# The design description with the copies, and every bench run told the revision that it must read
$(R22)/design.json: design.json $(R22)/sources/ready
	python3 -c 'import json, sys; \
	    folder, revision, old, new = sys.argv[1:]; \
	    design = json.load(open("design.json")); \
	    moved = lambda paths: [folder + "/" + path if path.split("/")[0] in ("rtl", "tb", "tests") else path for path in paths]; \
	    design["files"] = moved(design["files"]); \
	    design["inc"] = moved(design["inc"]); \
	    design["bench"]["files"] = moved(design["bench"]["files"]); \
	    design["model"] = moved([design["model"]])[0]; \
	    runs = design["bench"]["plusargs"]; \
	    sys.exit("no bench run " + old + " in design.json") if runs.count(old) != 1 else None; \
	    runs[runs.index(old)] = new; \
	    design["bench"]["plusargs"] = [entry + " +revision=" + revision for entry in runs]; \
	    print(json.dumps(design, indent=2))' $(R22) 2 "$(R22_RUN_FROM)" "$(R22_RUN_TO)" > $@

$(eval $(call synthesis_rules,$(R22),$(R22_RTL),$(R22)/sources/ready))

# The change list's revision lines against those that the script writes for revision 2
revision-changes-2.2: $(R22)/revision_changes.txt
	grep '^connect' $< | sort > $(R22)/revision_changes.expected
	grep '^connect' $(R22_CHANGES) | sort | comm -12 - $(R22)/revision_changes.expected > $(R22)/revision_changes.found
	cmp $(R22)/revision_changes.expected $(R22)/revision_changes.found || \
	    { echo "$(R22_CHANGES) lacks revision lines that scripts/revision_changes.tcl writes" >&2; exit 1; }
	echo "revision lines: $$(wc -l < $(R22)/revision_changes.found) of the change list as the script writes them"

$(R22)/revision_changes.sha: $(BUILD)/final/rxe.odb FORCE
	$(call hash_inputs,$(BUILD)/final/rxe.def scripts/revision_changes.tcl $(BUILD)/platform/ready,$(ROUTER_VERSION))

$(R22)/revision_changes.txt: $(R22)/revision_changes.sha
	$(call logged,DEF=$(BUILD)/final/rxe.def REVISION=2 OUT=$@ $(ROUTER) scripts/revision_changes.tcl,$(R22)/revision_changes.log)

$(eval $(call metal_eco_rules,$(R22),$(R22_CHANGES),$(BUILD)/base-check/passed))
$(eval $(call views_rules,$(R22)/final,$(R22)/views))
$(eval $(call prove_rules,$(R22)/equiv-synth,$(R22)/reference,$(R22)/synth/rxe.v,$(R22)/synth/stages))
$(eval $(call prove_rules,$(R22)/equiv-final,$(R22)/reference,$(R22)/final/rxe.v,-))

layout-2.2: $(R22)/final/rxe.gds $(R22)/views/rxe_ss.lib $(R22)/views/rxe_tt.lib $(R22)/views/rxe_ff.lib \
            revision-changes-2.2 $(R22)/final/rxe.png

$(R22)/final/rxe.png: $(R22)/final/rxe.odb
	$(call logged,DEF=$(R22)/final/rxe.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/routed_image.tcl,$(R22)/final/image.log)
equiv-2.2: $(R22)/equiv-synth/passed $(R22)/equiv-final/passed

own-2.2: layout-2.2 spare-use-2.2 gds-compare-2.2 freeze-edges-2.2
	$(MAKE) own-final $(R22_OWN)

# Directed run of the freeze at every edge from W - 1 to W + 4 of each kind of write to 0x000C, with resets
# around the write, on the patched RTL and on the final netlist. It forces the counters' event inputs, by
# their names in the netlist of release 2.1's layout, which the sign-off bench may not do.
.PHONY: freeze-edges-2.2
freeze-edges-2.2: $(R22)/final/rxe.odb
	$(FREEZE_EDGES) $(R22)/rtl $(R22_ECO)/freeze_edges_tb.sv $(R22)/freeze-edges-rtl
	$(FREEZE_EDGES) $(R22)/final/rxe.v $(R22_ECO)/freeze_edges_tb.sv $(R22)/freeze-edges-final

# The GDS against the base's, layer by layer: only metal and via layers from M1 and V1 up may differ
.PHONY: gds-compare-2.2
gds-compare-2.2: $(R22)/final/rxe.gds $(BUILD)/final/rxe.gds
	$(call logged,klayout -zz -rd before=$(BUILD)/final/rxe.gds -rd after=$(R22)/final/rxe.gds -rd top=rxe -rd report=$(R22)/final/gds_compare.rpt -rd names=$(PLATFORM_DIR)/KLayout/asap7.lyp -r scripts/gds_compare.py,$(R22)/final/gds_compare.log)
	cat $(R22)/final/gds_compare.rpt

# The used spares' distances and added delay against the plan's budget, at SS on the functional constraints
.PHONY: spare-use-2.2
spare-use-2.2: $(R22)/final/rxe.odb
	$(call logged,IN_DB=$(BUILD)/final/rxe.odb SDC=$(SDC_FUNC) SPEF=$(BUILD)/final/rxe_ss.spef CHANGES=$(R22_CHANGES) START_OUT=$(R22)/start_figures.txt $(ROUTER) scripts/spare_use.tcl,$(R22)/start_figures.log)
	$(call logged,IN_DB=$(R22)/final/rxe.odb SDC=$(SDC_FUNC) SPEF=$(R22)/final/rxe_ss.spef CHANGES=$(R22_CHANGES) START_FIGURES=$(R22)/start_figures.txt REPORT=$(R22)/final/spare_use.rpt $(ROUTER) scripts/spare_use.tcl,$(R22)/final/spare_use.log)
	cat $(R22)/final/spare_use.rpt
	grep -q ' used, 0 over the budget, 0 wires without a timed path$$' $(R22)/final/spare_use.rpt

handoff-2.2: layout-2.2
	$(MAKE) handoff $(R22_OWN)

# The patched bench on the patched RTL, through the sign-off command
bench-2.2: sources-2.2
	signoff run $(R22_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-2.2-bench

# Commands of the machine that the build needs
.PHONY: tools-present
tools-present:
	@for command in $(TOOL_COMMANDS) signoff verilator openroad klayout yosys; do \
	    command -v $$command >/dev/null || { echo "missing command: $$command" >&2; exit 1; }; \
	done

# Continuous integration
ci:
	$(MAKE) bench
	$(MAKE) bench-2.2
	$(MAKE) synth
	$(MAKE) equiv-synth
	$(MAKE) place
	$(MAKE) equiv-place
	$(MAKE) early

clean:
	rm -rf $(BUILD) $(R22) $(PLATFORM_DIR) build/signoff-bench build/signoff-early build/signoff-2.2-bench

FORCE:
