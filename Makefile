# rxe build, from the platform copy through placement, and its checks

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
FLOW_SCRIPTS := $(sort $(wildcard flow/*.tcl scripts/*.tcl))

include tools/tools.mk

export FLOW_HOME PLATFORM_DIR THREADS

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all platform synth reference eqcheck-synth floorplan place eqcheck-place sim bench early ci signoff clean FORCE

all: eqcheck-synth eqcheck-place early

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
platform: $(BUILD)/platform/ready

$(BUILD)/platform/inputs.sha: FORCE
	$(call hash_inputs,scripts/setup_platform.sh,find $(FLOW_HOME)/platforms/asap7 -printf '%P %s\n' | sort && echo $(wildcard $(PLATFORM_DIR)/config.mk))

$(BUILD)/platform/ready: $(BUILD)/platform/inputs.sha
	scripts/setup_platform.sh $(PLATFORM_DIR)
	cp $< $@

# Synthesis
synth: $(BUILD)/synth/rxe.v

$(BUILD)/synth/inputs.sha: $(BUILD)/platform/ready FORCE
	$(call hash_inputs,$(RTL) $(CONSTRAINTS) tools/synth.tcl /opt/signoff/sdc.tcl $(BUILD)/platform/ready,$(SYNTH_VERSION))

$(BUILD)/synth/rxe.v: $(BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages
	$(call logged,$(SYNTHESIZE),$(@D)/synth.log)
	cat $(@D)/summary.rpt

# Reference for equivalence
reference: $(BUILD)/reference/rxe.v

$(BUILD)/reference/inputs.sha: $(BUILD)/platform/ready FORCE
	$(call hash_inputs,$(RTL) $(BUILD)/platform/ready,$(SYNTH_VERSION))

$(BUILD)/reference/rxe.v: $(BUILD)/reference/inputs.sha
	$(call logged,$(REFERENCE),$(@D)/reference.log)

# Equivalence of the synthesized netlist
eqcheck-synth: $(BUILD)/eqcheck-synth/passed

$(BUILD)/eqcheck-synth/inputs.sha: $(BUILD)/synth/rxe.v $(BUILD)/reference/rxe.v FORCE
	$(call hash_inputs,$(BUILD)/synth/rxe.v $(BUILD)/reference/rxe.v $(BUILD)/reference/rxe.findings tools/eqcheck/prove.tcl,$(EQUIVALENCE_VERSION))

$(BUILD)/eqcheck-synth/passed: $(BUILD)/eqcheck-synth/inputs.sha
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

# Equivalence of the placed netlist
eqcheck-place: $(BUILD)/eqcheck-place/passed

$(BUILD)/eqcheck-place/inputs.sha: $(BUILD)/place/rxe.odb $(BUILD)/reference/rxe.v FORCE
	$(call hash_inputs,$(BUILD)/place/rxe.v $(BUILD)/reference/rxe.v $(BUILD)/reference/rxe.findings tools/eqcheck/prove.tcl,$(EQUIVALENCE_VERSION))

$(BUILD)/eqcheck-place/passed: $(BUILD)/eqcheck-place/inputs.sha
	rm -f $@
	$(call logged,$(PROVE) $(@D)/run $(BUILD)/reference/rxe.v $(BUILD)/place/rxe.v - $(PROVE_ARGS),$(@D)/prove.log)
	cp $< $@
	tail -n 1 $(@D)/prove.log

# One bench run in the simulator, as in TEST=workload SEED=2 make sim
TEST ?= smoke
SEED ?= 1
BENCH_FILES := tb/rxe_program.sv tb/rxe_model.sv $(sort $(wildcard tests/cases/*.sv)) $(sort $(wildcard tb/models/*.sv)) $(RTL) tb/rxe_tb.sv

sim:
	$(SIMULATE) $(BENCH_FILES) --top rxe_tb +test=$(TEST) +seed=$(SEED)

# Own checks: scan shift through every chain, and no unknown control output after reset
.PHONY: scan-place xcheck-rtl xcheck-place
scan-place: $(BUILD)/place/rxe.odb
	$(SCAN_SIM) $(BUILD)/place/rxe.v $(BUILD)/place/scan_chains.txt $(BUILD)/scan-place

xcheck-rtl:
	$(XCHECK) rtl $(BUILD)/xcheck-rtl

xcheck-place: $(BUILD)/place/rxe.odb
	$(XCHECK) $(BUILD)/place/rxe.v $(BUILD)/xcheck-place

# Checks through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

early: $(BUILD)/place/rxe.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/rxe.def --out build/signoff-early

signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff

# Continuous integration
ci:
	$(MAKE) bench
	$(MAKE) synth
	$(MAKE) eqcheck-synth
	$(MAKE) place
	$(MAKE) eqcheck-place
	$(MAKE) early

clean:
	rm -rf $(BUILD) $(PLATFORM_DIR) build/signoff-bench build/signoff-early

FORCE:
