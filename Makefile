# Condor-CE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN ?= condor_ce
DESIGN_JSON ?= design.json
BUILD ?= build/$(DESIGN)
THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
export BUILD THREADS

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_SETTINGS = flow/settings.tcl flow/views.tcl
SDC_FILES = constraints/condor_ce_func.sdc constraints/condor_ce_shift.sdc
LOGS = $(BUILD)/logs

.PHONY: synth floorplan scan pdn global_place place timing check-flow ci-flow
.PHONY: check-floorplan check-floorplan-selftest clean-flow FORCE

# Stage stamps hold the checksums of a stage's inputs and are rewritten only when those change,
# so a stage reruns on a change of content and never on a date alone.
define stamp
@mkdir -p $(@D) $(LOGS) $(BUILD)/reports
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define run_openroad
$(OPENROAD) -exit -no_init -threads $(THREADS) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

# Flow stages
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/placed.odb
timing: $(BUILD)/reports/timing_func_slow.rpt

$(BUILD)/synth.stamp: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/abc.script $(FLOW_SETTINGS) FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	$(stamp)

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log | grep -E '^(Synthesis|ERROR)' || true
	@grep -q '^Synthesis:' $(LOGS)/synth.log && test -s $@ || { tail -30 $(LOGS)/synth.log; exit 1; }
	@cat $(BUILD)/reports/synth_cells.rpt

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run_openroad,floorplan)

$(BUILD)/scan.stamp: $(BUILD)/floorplan.odb flow/scan.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(call run_openroad,scan)

$(BUILD)/pdn.stamp: $(BUILD)/scan.odb flow/pdn.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call run_openroad,pdn)

$(BUILD)/global_place.stamp: $(BUILD)/pdn.odb flow/global_place.tcl $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	$(call run_openroad,global_place)

$(BUILD)/placed.stamp: $(BUILD)/global_place.odb flow/place.tcl flow/stitch.tcl $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/placed.odb: $(BUILD)/placed.stamp
	$(call run_openroad,place)

$(BUILD)/timing.stamp: $(BUILD)/placed.odb flow/report_timing.tcl $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/reports/timing_func_slow.rpt: $(BUILD)/timing.stamp
	MODE=shift $(OPENROAD) -exit -no_init -threads $(THREADS) flow/report_timing.tcl 2>&1 | tee $(LOGS)/timing_shift.log
	MODE=func $(OPENROAD) -exit -no_init -threads $(THREADS) flow/report_timing.tcl 2>&1 | tee $(LOGS)/timing_func.log

# Flow checks, run on every landing
check-flow: $(BUILD)/placed.odb
	MODE=func $(OPENROAD) -exit -no_init -threads $(THREADS) flow/check_flow.tcl 2>&1 | tee $(LOGS)/check_func.log
	MODE=shift $(OPENROAD) -exit -no_init -threads $(THREADS) flow/check_flow.tcl 2>&1 | tee $(LOGS)/check_shift.log

ci-flow: check-flow timing

# Floorplan and scan targets
check-floorplan: $(BUILD)/placed.odb
	SETTINGS=flow/settings.tcl $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-floorplan-selftest: $(BUILD)/placed.odb
	@echo "check-floorplan-selftest: a wrong settings file must fail"
	@if SETTINGS=tests/cases/floorplan_wrong_settings.tcl $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_wrong.log 2>&1; then \
	    cat $(LOGS)/check_floorplan_wrong.log; echo "check-floorplan-selftest: the wrong settings passed"; exit 1; \
	fi
	@for item in utilization macros keepouts pin_sides routing_layers scan_chains; do \
	    grep "^Floorplan check: FAIL $$item:" $(LOGS)/check_floorplan_wrong.log | head -1 || \
	    { echo "check-floorplan-selftest: no failure of $$item"; exit 1; }; \
	done
	@echo "check-floorplan-selftest: the flow's settings must pass"
	SETTINGS=flow/settings.tcl $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

clean-flow:
	rm -rf $(BUILD)
