# Condor-CE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN ?= condor_ce
# Speed grade: empty for the 125 MHz grade, 7p2 for the 7.2 ns grade
GRADE ?=
CONFIG_NAME = $(DESIGN)$(if $(GRADE),_$(GRADE))
CONFIG = signoff/$(CONFIG_NAME).toml
DESIGN_JSON ?= $(if $(GRADE),design_$(GRADE).json,design.json)
BUILD ?= build/$(CONFIG_NAME)
THREADS ?= 4
YOSYS ?= yosys
# Python with the klayout module
PYTHON_EXE ?= python3
OPENROAD ?= openroad
export BUILD THREADS GRADE DESIGN_JSON CONFIG_NAME

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_DEFINES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' $(DESIGN_JSON) 2>/dev/null)
FLOW_SETTINGS = flow/settings.tcl flow/views.tcl $(if $(GRADE),flow/grade_$(GRADE).tcl)
LAYOUT_SETTINGS = flow/layout_settings.tcl flow/stage_reports.tcl $(if $(GRADE),flow/grade_$(GRADE)_layout.tcl)
# Wire RC of the placement stages, platform or lef (flow/layout_settings.tcl)
PLACEMENT_RC ?= platform
export PLACEMENT_RC
# A grade's constraints read the 125 MHz grade's, so both are inputs of its stages.
FUNC_SDC = constraints/condor_ce_func.sdc $(if $(GRADE),constraints/$(CONFIG_NAME)_func.sdc)
SDC_FILES = $(FUNC_SDC) constraints/condor_ce_shift.sdc $(if $(GRADE),constraints/$(CONFIG_NAME)_shift.sdc)
LOGS = $(BUILD)/logs
# Routed clock offsets that the clock tree stage balances with (flow/layout_settings.tcl, make clock-offsets)
CLOCK_OFFSETS = flow/clock_offsets_$(if $(GRADE),$(GRADE),125mhz).tsv

# Reports of a metal-only ECO's database
# REPORT_ODB names the database that the insertion, spare and cell class reports read in place of the flow's, and no
# flow stage is then run for it. USED_SPARES names the ECO stage's used_spares.txt (doc/eco.rst), so that the reports
# take the spares that the patch uses as the design's cells. Both empty give the reports of the base layout.
REPORT_ODB ?=
USED_SPARES ?=
export USED_SPARES
ROUTED_ODB = $(or $(REPORT_ODB),$(BUILD)/routed.odb)
FINAL_ODB = $(or $(REPORT_ODB),$(BUILD)/final.odb)
ROUTED_STAGE = $(if $(REPORT_ODB),,$(BUILD)/routed.odb)
FINAL_STAGE = $(if $(REPORT_ODB),,$(BUILD)/final.gds)
SPARE_RECORD ?= $(BUILD)/reports/spares_placed.rpt
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.rpt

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
	@rm -f $@
	RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log | grep -E '^(Synthesis|ERROR)' || true
	@grep -q '^Synthesis:' $(LOGS)/synth.log && test -s $@ || { tail -30 $(LOGS)/synth.log; exit 1; }
	@cat $(BUILD)/reports/synth_cells.rpt

# Netlist of the working tree against a revision's
.PHONY: compare-netlists
REV ?= HEAD

compare-netlists:
	@mkdir -p $(LOGS)
	scripts/compare_netlists.sh $(REV) 2>&1 | tee $(LOGS)/compare_netlists.log

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_SETTINGS) FORCE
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

# The placement RC choice is a file whose content changes only with the choice, so that the stages see it as an input.
$(BUILD)/placement_rc.setting: FORCE
	@mkdir -p $(@D)
	@echo "$(PLACEMENT_RC)" | cmp -s - $@ || echo "$(PLACEMENT_RC)" > $@

$(BUILD)/global_place.stamp: $(BUILD)/pdn.odb $(BUILD)/placement_rc.setting flow/global_place.tcl $(LAYOUT_SETTINGS) $(FLOW_SETTINGS) $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	$(call run_openroad,global_place)

$(BUILD)/placed.stamp: $(BUILD)/global_place.odb flow/place.tcl flow/stitch.tcl flow/spares.tcl flow/share_ties.tcl $(LAYOUT_SETTINGS) $(FLOW_SETTINGS) $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/placed.odb: $(BUILD)/placed.stamp
	$(call run_openroad,place)

$(BUILD)/timing.stamp: $(BUILD)/placed.odb flow/report_timing.tcl $(LAYOUT_SETTINGS) $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/reports/timing_func_slow.rpt: $(BUILD)/timing.stamp
	MODE=shift $(OPENROAD) -exit -no_init -threads $(THREADS) flow/report_timing.tcl 2>&1 | tee $(LOGS)/timing_shift.log
	MODE=func $(OPENROAD) -exit -no_init -threads $(THREADS) flow/report_timing.tcl 2>&1 | tee $(LOGS)/timing_func.log

# Flow checks, run on every landing
check-flow: $(BUILD)/placed.odb
	MODE=func $(OPENROAD) -exit -no_init -threads $(THREADS) flow/check_flow.tcl 2>&1 | tee $(LOGS)/check_func.log
	MODE=shift $(OPENROAD) -exit -no_init -threads $(THREADS) flow/check_flow.tcl 2>&1 | tee $(LOGS)/check_shift.log

ci-flow: check-flow timing check-floorplan-selftest

# Floorplan and scan targets
# A failed item passes only while signoff/pending has its row CONFIG.check-floorplan.ITEM.
check-floorplan: $(BUILD)/placed.odb
	SETTINGS=flow/settings.tcl $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || true
	@cat $(LOGS)/check_floorplan.log
	scripts/pending_items.sh check-floorplan $(CONFIG_NAME) $(LOGS)/check_floorplan.log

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
	@echo "check-floorplan-selftest: failed items that signoff/pending does not list must fail"
	@if scripts/pending_items.sh check-floorplan $(CONFIG_NAME) $(LOGS)/check_floorplan_wrong.log \
	    > $(LOGS)/check_floorplan_wrong_pending.log 2>&1; then \
	    cat $(LOGS)/check_floorplan_wrong_pending.log; echo "check-floorplan-selftest: unlisted items passed"; exit 1; \
	fi
	@grep -m1 '^pending_items: $(CONFIG_NAME) check-floorplan utilization failed and is not pending' \
	    $(LOGS)/check_floorplan_wrong_pending.log || \
	    { cat $(LOGS)/check_floorplan_wrong_pending.log; echo "check-floorplan-selftest: no failure of an unlisted item"; exit 1; }
	@echo "check-floorplan-selftest: a pending row whose item passes must fail"
	@printf 'Floorplan check: PASS utilization\nFloorplan check: PASS\n' > $(LOGS)/check_floorplan_passed.log
	@printf '$(CONFIG_NAME).check-floorplan.utilization  a row without a failure\n' > $(LOGS)/check_floorplan_row.pending
	@if PENDING=$(LOGS)/check_floorplan_row.pending scripts/pending_items.sh check-floorplan $(CONFIG_NAME) \
	    $(LOGS)/check_floorplan_passed.log > $(LOGS)/check_floorplan_row.log 2>&1; then \
	    cat $(LOGS)/check_floorplan_row.log; echo "check-floorplan-selftest: a stale row passed"; exit 1; \
	fi
	@grep -m1 'utilization is pending but did not fail' $(LOGS)/check_floorplan_row.log
	@echo "check-floorplan-selftest: the flow's settings must pass, with the items of signoff/pending"
	$(MAKE) --no-print-directory check-floorplan

clean-flow:
	rm -rf $(BUILD)

# Scan shift, four-state and start-state simulations
.PHONY: scan-shift scan-shift-selftest four-state four-state-selftest start-state own-checks

SCAN_DATABASE ?= $(BUILD)/placed.odb

scan-shift: $(SCAN_DATABASE)
	@mkdir -p $(LOGS)
	SCAN_REPORT=$(SCAN_CHAINS) scripts/scan_shift.sh $(SCAN_DATABASE) 2>&1 | tee $(LOGS)/scan_shift.log

scan-shift-selftest: $(SCAN_DATABASE)
	@mkdir -p $(LOGS)
	@echo "scan-shift-selftest: a scan flop with its scan input on scan_en must fail"
	@# The edit takes the first scan input that is not on a tie net, since the spare flip-flops' are tied and on no chain.
	@if SCAN_WORK=$(BUILD)/scan_shift_broken SCAN_REPORT=$(SCAN_CHAINS) SCAN_NETLIST_EDIT='0,/\.SCD([^t]/s/\.SCD([^t][^)]*)/.SCD(scan_en)/' \
	    scripts/scan_shift.sh $(SCAN_DATABASE) > $(LOGS)/scan_shift_broken.log 2>&1; then \
	    cat $(LOGS)/scan_shift_broken.log; echo "scan-shift-selftest: the broken chain passed"; exit 1; \
	fi
	@grep -m2 '^scan: FAIL phase' $(LOGS)/scan_shift_broken.log || \
	    { tail -20 $(LOGS)/scan_shift_broken.log; echo "scan-shift-selftest: no chain failure"; exit 1; }
	@echo "scan-shift-selftest: a report with one flop moved from chain 4 to chain 3 must fail"
	@mkdir -p $(BUILD)/scan_shift_moved
	@awk '$$2 == 3 { $$6 += 1 } $$2 == 4 { $$6 -= 1 } { print }' $(SCAN_CHAINS) \
	    > $(BUILD)/scan_shift_moved/scan_chains.rpt
	@if SCAN_WORK=$(BUILD)/scan_shift_moved SCAN_REPORT=$(BUILD)/scan_shift_moved/scan_chains.rpt \
	    scripts/scan_shift.sh $(SCAN_DATABASE) > $(LOGS)/scan_shift_moved.log 2>&1; then \
	    cat $(LOGS)/scan_shift_moved.log; echo "scan-shift-selftest: the wrong lengths passed"; exit 1; \
	fi
	@for chain in 3 4; do \
	    grep -m1 "^scan: FAIL phase core_alone chain $$chain length" $(LOGS)/scan_shift_moved.log || \
	    { tail -20 $(LOGS)/scan_shift_moved.log; echo "scan-shift-selftest: no failure of chain $$chain"; exit 1; }; \
	done
	@echo "scan-shift-selftest: a missing database must fail"
	@if SCAN_WORK=$(BUILD)/scan_shift_missing SCAN_REPORT=$(SCAN_CHAINS) scripts/scan_shift.sh $(BUILD)/missing.odb \
	    > $(LOGS)/scan_shift_missing.log 2>&1; then \
	    cat $(LOGS)/scan_shift_missing.log; echo "scan-shift-selftest: the missing database passed"; exit 1; \
	fi
	@grep -m1 '^scan_shift: FAIL missing input' $(LOGS)/scan_shift_missing.log || \
	    { tail -20 $(LOGS)/scan_shift_missing.log; echo "scan-shift-selftest: no failure to read"; exit 1; }
	@echo "scan-shift-selftest: a missing list of used spares must fail"
	@if SCAN_WORK=$(BUILD)/scan_shift_no_list SCAN_REPORT=$(SCAN_CHAINS) USED_SPARES=$(BUILD)/missing_used_spares.txt \
	    scripts/scan_shift.sh $(SCAN_DATABASE) > $(LOGS)/scan_shift_no_list.log 2>&1; then \
	    cat $(LOGS)/scan_shift_no_list.log; echo "scan-shift-selftest: the missing list passed"; exit 1; \
	fi
	@grep -m1 '^Scan netlist: FAIL cannot read used spares' $(LOGS)/scan_shift_no_list.log || \
	    { tail -20 $(LOGS)/scan_shift_no_list.log; echo "scan-shift-selftest: no failure to read the list"; exit 1; }

four-state: $(BUILD)/synth.v
	scripts/four_state.sh 2>&1 | tee $(LOGS)/four_state.log

four-state-selftest: $(BUILD)/synth.v
	@echo "four-state-selftest: resets driven to X must fail"
	@if FOUR_STATE_WORK=$(BUILD)/four_state_reset_x FOUR_STATE_PLUSARGS=+reset_x \
	    scripts/four_state.sh > $(LOGS)/four_state_reset_x.log 2>&1; then \
	    cat $(LOGS)/four_state_reset_x.log; echo "four-state-selftest: X resets passed"; exit 1; \
	fi
	@grep -m1 '^four_state: FAIL reg_ack X or Z' $(LOGS)/four_state_reset_x.log || \
	    { tail -20 $(LOGS)/four_state_reset_x.log; echo "four-state-selftest: no reg_ack failure"; exit 1; }
	@echo "four-state-selftest: a netlist whose out_valid flop never clears must fail"
	@if FOUR_STATE_WORK=$(BUILD)/four_state_stuck_valid FOUR_STATE_SOURCE=synth \
	    FOUR_STATE_NETLIST_EDIT='/u_output_bank\.out_valid[^ ]*_DFF/,/);/s/\.D([^)]*)/.D(out_valid)/' \
	    scripts/four_state.sh > $(LOGS)/four_state_stuck_valid.log 2>&1; then \
	    cat $(LOGS)/four_state_stuck_valid.log; echo "four-state-selftest: the stuck out_valid passed"; exit 1; \
	fi
	@grep -m1 '^four_state: FAIL out_valid X or Z' $(LOGS)/four_state_stuck_valid.log || \
	    { tail -20 $(LOGS)/four_state_stuck_valid.log; echo "four-state-selftest: no out_valid failure"; exit 1; }
	@echo "four-state-selftest: a missing netlist must fail"
	@if FOUR_STATE_WORK=$(BUILD)/four_state_missing FOUR_STATE_SOURCE=synth FOUR_STATE_NETLIST=$(BUILD)/missing.v \
	    scripts/four_state.sh > $(LOGS)/four_state_missing.log 2>&1; then \
	    cat $(LOGS)/four_state_missing.log; echo "four-state-selftest: the missing netlist passed"; exit 1; \
	fi
	@grep -m1 '^four_state: FAIL missing netlist' $(LOGS)/four_state_missing.log || \
	    { tail -20 $(LOGS)/four_state_missing.log; echo "four-state-selftest: no failure to read"; exit 1; }

start-state:
	@mkdir -p $(LOGS)
	scripts/start_state.sh 2>&1 | tee $(LOGS)/start_state.log

own-checks: scan-shift-selftest scan-shift four-state-selftest four-state start-state

# Clock tree, routing and finishing

.PHONY: cts global_route route final insertion insertion-selftest

cts: $(BUILD)/cts.odb
global_route: $(BUILD)/grt.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.gds

$(BUILD)/cts.stamp: $(BUILD)/placed.odb flow/cts.tcl flow/clock_balance.tcl $(CLOCK_OFFSETS) $(LAYOUT_SETTINGS) $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call run_openroad,cts)

$(BUILD)/grt.stamp: $(BUILD)/cts.odb flow/global_route.tcl flow/macro_diodes.tcl $(LAYOUT_SETTINGS) $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/grt.odb: $(BUILD)/grt.stamp
	$(call run_openroad,global_route)

$(BUILD)/routed.stamp: $(BUILD)/grt.odb flow/route.tcl $(LAYOUT_SETTINGS) $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/routed.odb: $(BUILD)/routed.stamp
	$(call run_openroad,route)

$(BUILD)/eco.stamp: $(BUILD)/routed.odb flow/eco.tcl flow/macro_diodes.tcl flow/spef_split_nets.py $(LAYOUT_SETTINGS) $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(call run_openroad,eco)

$(BUILD)/final.stamp: $(BUILD)/eco.odb flow/final.tcl flow/stream_layout.tcl flow/stream_gds.py flow/layout_picture.py $(LAYOUT_SETTINGS) $(FLOW_SETTINGS) FORCE
	$(stamp)

$(BUILD)/final.gds: $(BUILD)/final.stamp
	$(call run_openroad,final)

$(BUILD)/final.odb: $(BUILD)/final.gds

# Clock insertion at every flop and macro
insertion: $(ROUTED_STAGE)
	@mkdir -p $(LOGS)
	ODB=$(ROUTED_ODB) $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/report_insertion.tcl 2>&1 | tee $(LOGS)/insertion.log

insertion-selftest: $(ROUTED_STAGE)
	@mkdir -p $(LOGS)
	@echo "insertion-selftest: a limit of 1.0 ns must fail"
	@if ODB=$(ROUTED_ODB) LIMIT=1.0 $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/report_insertion.tcl \
	    > $(LOGS)/insertion_tight.log 2>&1; then \
	    cat $(LOGS)/insertion_tight.log; echo "insertion-selftest: the tight limit passed"; exit 1; \
	fi
	@grep -m1 '^Insertion: FAIL flop .* over 1.000' $(LOGS)/insertion_tight.log || \
	    { tail -20 $(LOGS)/insertion_tight.log; echo "insertion-selftest: no flop over the limit"; exit 1; }
	@echo "insertion-selftest: a missing database must fail"
	@if ODB=$(BUILD)/missing.odb $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/report_insertion.tcl \
	    > $(LOGS)/insertion_missing.log 2>&1; then \
	    cat $(LOGS)/insertion_missing.log; echo "insertion-selftest: the missing database passed"; exit 1; \
	fi
	@grep -m1 '^Insertion: FAIL cannot read' $(LOGS)/insertion_missing.log || \
	    { tail -20 $(LOGS)/insertion_missing.log; echo "insertion-selftest: no failure to read"; exit 1; }
	@echo "insertion-selftest: a missing list of used spares must fail"
	@if ODB=$(ROUTED_ODB) USED_SPARES=$(BUILD)/missing_used_spares.txt $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    scripts/report_insertion.tcl > $(LOGS)/insertion_no_list.log 2>&1; then \
	    cat $(LOGS)/insertion_no_list.log; echo "insertion-selftest: the missing list passed"; exit 1; \
	fi
	@grep -m1 '^Insertion: FAIL cannot read used spares' $(LOGS)/insertion_no_list.log || \
	    { tail -20 $(LOGS)/insertion_no_list.log; echo "insertion-selftest: no failure to read the list"; exit 1; }
	@echo "insertion-selftest: the routed database must pass"
	ODB=$(ROUTED_ODB) $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/report_insertion.tcl 2>&1 | tee $(LOGS)/insertion.log

# Supply feed points for the static drop, from the final database
power-sources: $(BUILD)/final.gds
	DATABASE=$(BUILD)/final.odb $(if $(GRADE),OUTPUT=$(BUILD)/power_sources.toml) \
	    $(OPENROAD) -exit -no_init scripts/power_sources.tcl 2>&1 | tee $(LOGS)/power_sources.log
	$(if $(GRADE),@cmp $(BUILD)/power_sources.toml signoff/condor_ce.sources.toml || \
	    { echo "power-sources: the grade's feed points differ from signoff/condor_ce.sources.toml"; exit 1; })
	@git diff --quiet -- signoff/condor_ce.sources.toml || echo "power-sources: signoff/condor_ce.sources.toml changed, commit it"

# Checks on every landing
.PHONY: ci signoff power-sources
ci:
	scripts/ci.sh

# Gain hold as a metal-only ECO on release 1.5's base
# These targets run at commit ff36c6e, whose rtl/ is release 1.5's. This tree's RTL contains the gain hold, so the
# patches in eco/ no longer apply to it, and make signoff and CI leave them out.
# The change of function lives in eco/ as patches that are applied to a copy of the RTL, model and benches under
# build/gain_hold, so that the tree at that commit keeps building release 1.5's base. A file of the copy is replaced only
# when its content changes, so that the stages that read it keep their stamps, and a lock keeps the two grades'
# lanes of make signoff from writing the copy at once.
GAIN_HOLD = build/gain_hold
GAIN_HOLD_PATCHES = $(filter-out eco/gain_hold_edits_%,$(sort $(wildcard eco/gain_hold_*.patch)))
.PHONY: gain-hold-sources

gain-hold-sources:
	@mkdir -p $(GAIN_HOLD)
	@exec 9> $(GAIN_HOLD)/.lock; flock 9; \
	rm -rf $(GAIN_HOLD)/patched.new && mkdir -p $(GAIN_HOLD)/patched.new && \
	cp -r rtl model tb design.json design_7p2.json $(GAIN_HOLD)/patched.new/ && \
	for patch in $(GAIN_HOLD_PATCHES); do \
	    echo "gain-hold-sources: applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(GAIN_HOLD)/patched.new < $$patch || \
	        { echo "gain-hold-sources: FAIL $$patch does not apply"; exit 1; }; \
	done && \
	( cd $(GAIN_HOLD)/patched.new && find . -type f | sort | while read -r file; do \
	    if ! cmp -s "$$file" "../$$file"; then mkdir -p "$$(dirname "../$$file")"; cp "$$file" "../$$file"; echo "gain-hold-sources: $${file#./} changed"; fi; \
	done ) && \
	rm -rf $(GAIN_HOLD)/patched.new

# Gain hold ECO of one grade on its release 1.5 base
# The base must match release 1.5's checksums. The patched copy is synthesized with the flow's settings as the
# reference of equiv, the edits of the grade are applied by the metal-only stage, and the result is signed off with
# the grade's own limits and [frozen] against the base.
GAIN_HOLD_TAG = $(if $(GRADE),$(GRADE),125mhz)
GAIN_HOLD_BASE = build/$(DESIGN)$(if $(GRADE),_$(GRADE))
GAIN_HOLD_NAME = $(DESIGN)$(if $(GRADE),_$(GRADE))_gain_hold
GAIN_HOLD_BUILD = build/$(GAIN_HOLD_NAME)
GAIN_HOLD_SYNTH = $(GAIN_HOLD)/synth_$(GAIN_HOLD_TAG)
GAIN_HOLD_DESIGN = eco/design$(if $(GRADE),_$(GRADE))_gain_hold.json
GAIN_HOLD_EDITS = eco/gain_hold_edits_$(GAIN_HOLD_TAG).patch
GAIN_HOLD_PARASITICS = build/signoff/$(DESIGN)$(if $(GRADE),_$(GRADE))/parasitics
GAIN_HOLD_METAL = BUILD=$(GAIN_HOLD_BASE) SIGNOFF_PARASITICS=$(GAIN_HOLD_PARASITICS) $(OPENROAD) -exit -no_init \
    -threads $(THREADS) flow/eco_metal.tcl
.PHONY: base-checksums gain-hold-synth gain-hold-derive gain-hold-eco gain-hold-signoff

base-checksums:
	@echo "base-checksums: $(GAIN_HOLD_BASE) against runs/release_1.5_$(GAIN_HOLD_TAG).sha256"
	cd $(GAIN_HOLD_BASE) && sha256sum --check $(CURDIR)/runs/release_1.5_$(GAIN_HOLD_TAG).sha256

gain-hold-synth: gain-hold-sources
	$(MAKE) $(GAIN_HOLD_SYNTH)/synth.v BUILD=$(GAIN_HOLD_SYNTH) DESIGN_JSON=$(GAIN_HOLD_DESIGN)

# Registers of the patched copy's synthesis against the base's: new and removed registers, their fan-in, and the
# registers whose fan-in takes a new register
gain-hold-derive: gain-hold-synth
	@mkdir -p $(GAIN_HOLD)/reports
	python3 scripts/compare_registers.py --base $(GAIN_HOLD_BASE)/synth.v --changed $(GAIN_HOLD_SYNTH)/synth.v \
	    2>&1 | tee $(GAIN_HOLD)/reports/registers_$(GAIN_HOLD_TAG).rpt
	@grep -q '^Compare registers: [0-9]* new' $(GAIN_HOLD)/reports/registers_$(GAIN_HOLD_TAG).rpt
	@echo "gain-hold-derive: a missing netlist must fail"
	@if python3 scripts/compare_registers.py --base $(GAIN_HOLD_BASE)/missing.v --changed $(GAIN_HOLD_SYNTH)/synth.v \
	    > $(GAIN_HOLD)/reports/registers_missing_$(GAIN_HOLD_TAG).log 2>&1; then \
	    echo "gain-hold-derive: the missing netlist passed"; exit 1; fi
	@grep -m1 '^Compare registers: FAIL cannot read' $(GAIN_HOLD)/reports/registers_missing_$(GAIN_HOLD_TAG).log

gain-hold-eco: base-checksums
	@test -s $(GAIN_HOLD_BASE)/final.odb -a -s $(GAIN_HOLD_PARASITICS)/slow_1p08V_125C.spef || \
	    { echo "gain-hold-eco: FAIL $(GAIN_HOLD_BASE)/final.odb or its sign-off parasitics are missing"; exit 1; }
	rm -rf $(GAIN_HOLD_BUILD)
	@mkdir -p $(GAIN_HOLD_BUILD)/logs
	@start=$$(date +%s); for step in edit route final; do \
	    echo "gain-hold-eco: step $$step"; \
	    ECO_DIR=$(GAIN_HOLD_BUILD) ECO_STEP=$$step PATCH=$(GAIN_HOLD_EDITS) $(GAIN_HOLD_METAL) \
	        > $(GAIN_HOLD_BUILD)/logs/eco_$$step.log 2>&1 || \
	        { tail -30 $(GAIN_HOLD_BUILD)/logs/eco_$$step.log; echo "gain-hold-eco: FAIL in step $$step"; exit 1; }; \
	    grep '^ECO metal' $(GAIN_HOLD_BUILD)/logs/eco_$$step.log; \
	done; echo "gain-hold-eco: the ECO stage took $$(( $$(date +%s) - start )) s"
	cp $(GAIN_HOLD_BUILD)/eco.odb $(GAIN_HOLD_BUILD)/final.odb
	cp $(GAIN_HOLD_BUILD)/eco.gds $(GAIN_HOLD_BUILD)/final.gds

gain-hold-signoff: gain-hold-derive gain-hold-eco
	signoff run signoff/$(GAIN_HOLD_NAME).toml --out build/signoff/$(GAIN_HOLD_NAME) 2>&1 | \
	    tee $(GAIN_HOLD_BUILD)/logs/signoff.log
	$(MAKE) gain-hold-reports

# Project reports of the ECO layout, with the spares that the edits took as their own class
# The hand-off views are written from the ECO database, which the stage also leaves as final.odb and final.gds.
GAIN_HOLD_USED = $(GAIN_HOLD_BUILD)/used_spares.txt
# The reports write to a folder of their own: under the ECO folder itself, its eco.odb and final.odb would match the
# flow's stage targets and make would rebuild them.
GAIN_HOLD_REPORTS = BUILD=$(GAIN_HOLD_BUILD)/checks CONFIG_NAME=$(GAIN_HOLD_NAME) USED_SPARES=$(GAIN_HOLD_USED)
.PHONY: gain-hold-reports gain-hold-views

gain-hold-reports:
	$(MAKE) insertion-signoff-selftest insertion-signoff macro-paths-selftest $(GAIN_HOLD_REPORTS)
	$(MAKE) spare-report-selftest cell-classes-selftest $(GAIN_HOLD_REPORTS) REPORT_ODB=$(GAIN_HOLD_BUILD)/eco.odb \
	    SPARE_RECORD=$(GAIN_HOLD_BASE)/reports/spares_placed.rpt
	$(MAKE) scan-shift-selftest scan-shift $(GAIN_HOLD_REPORTS) SCAN_DATABASE=$(GAIN_HOLD_BUILD)/eco.odb \
	    SCAN_CHAINS=$(GAIN_HOLD_BASE)/reports/scan_chains.rpt
	ODB=$(GAIN_HOLD_BUILD)/eco.odb SIGNOFF_DIR=build/signoff/$(GAIN_HOLD_NAME) \
	    REPORT=$(GAIN_HOLD_BUILD)/reports/clock_tree.rpt $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    scripts/clock_tree_report.tcl 2>&1 | tee $(GAIN_HOLD_BUILD)/logs/clock_tree_report.log
	$(MAKE) gain-hold-views

gain-hold-views:
	$(call write_views,$(GAIN_HOLD_BUILD))
	READBACK_WORK=$(GAIN_HOLD_BUILD)/views_readback SIGNOFF_RUN=build/signoff/$(GAIN_HOLD_NAME) \
	    SIGNOFF_GDS=$(GAIN_HOLD_BUILD)/eco.gds scripts/views_readback.sh $(GAIN_HOLD_BUILD)/views 2>&1 | \
	    tee $(GAIN_HOLD_BUILD)/logs/views_readback.log

# Whole sign-off of both grades from the sources, side by side
# The 7.2 ns grade runs at its own thread count, so that each grade's layout repeats exactly. Each grade's own
# make runs one job at a time.
GRADE_THREADS ?= 7
.PHONY: signoff signoff-125mhz signoff-7p2 signoff-grade signoff-steps

signoff:
	$(MAKE) -j2 signoff-125mhz signoff-7p2
	python3 scripts/grade_latency_table.py --run "$(RUN)" --out doc/grade_latency_table.rst \
	    build/signoff/$(DESIGN)/report.json build/signoff/$(DESIGN)_7p2/report.json

signoff-125mhz:
	@mkdir -p build
	$(MAKE) -j1 signoff-grade GRADE= BUILD=build/$(DESIGN) DESIGN_JSON=design.json 2>&1 | tee build/signoff_125mhz.log

signoff-7p2:
	@mkdir -p build
	$(MAKE) -j1 signoff-grade GRADE=7p2 BUILD=build/$(DESIGN)_7p2 DESIGN_JSON=design_7p2.json THREADS=$(GRADE_THREADS) \
	    2>&1 | tee build/signoff_7p2.log

# Metal-only ECO trial on the 125 MHz layout
# The trial's patch and the self-test's cases name nets of release 1.5's layout, so these targets run at commit
# ff36c6e, outside make signoff and CI.
# The patch keeps the function. The stage reads the grade's final database and its sign-off parasitics, and sign-off
# judges the result with [frozen] against that database (signoff/condor_ce_eco_trial.toml).
.PHONY: eco-trial eco-metal-selftest
ECO_BASE = build/$(DESIGN)
ECO_BUILD = build/$(DESIGN)_eco
ECO_PATCH = tests/cases/eco_trial_125mhz.patch
ECO_PARASITICS = build/signoff/$(DESIGN)/parasitics
# A later ECO names the release's checksums of its base here, and stops on a base that differs from them
ECO_BASE_SHA256 ?=
ECO_METAL = BUILD=$(ECO_BASE) SIGNOFF_PARASITICS=$(ECO_PARASITICS) $(OPENROAD) -exit -no_init -threads $(THREADS) \
    flow/eco_metal.tcl

eco-trial:
	@test -s $(ECO_BASE)/final.odb -a -s $(ECO_PARASITICS)/slow_1p08V_125C.spef || \
	    { echo "eco-trial: FAIL $(ECO_BASE)/final.odb or its sign-off parasitics are missing"; exit 1; }
	rm -rf $(ECO_BUILD)
	@mkdir -p $(ECO_BUILD)/logs
	cd $(ECO_BASE) && sha256sum final.def final.gds final.v | tee $(CURDIR)/$(ECO_BUILD)/base.sha256
	$(if $(ECO_BASE_SHA256),cd $(ECO_BASE) && sha256sum --check $(CURDIR)/$(ECO_BASE_SHA256))
	@start=$$(date +%s); for step in edit route final; do \
	    echo "eco-trial: step $$step"; \
	    ECO_DIR=$(ECO_BUILD) ECO_STEP=$$step PATCH=$(ECO_PATCH) $(ECO_METAL) > $(ECO_BUILD)/logs/eco_$$step.log 2>&1 || \
	        { tail -30 $(ECO_BUILD)/logs/eco_$$step.log; echo "eco-trial: FAIL in step $$step"; exit 1; }; \
	    grep '^ECO metal' $(ECO_BUILD)/logs/eco_$$step.log; \
	done; echo "eco-trial: the ECO stage took $$(( $$(date +%s) - start )) s"
	signoff run signoff/$(DESIGN)_eco_trial.toml --out build/signoff/$(DESIGN)_eco_trial 2>&1 | tee $(ECO_BUILD)/logs/signoff.log

# Each bad patch must stop the stage with its own failure
eco-metal-selftest:
	@test -s $(ECO_BASE)/final.odb -a -s $(ECO_PARASITICS)/slow_1p08V_125C.spef || \
	    { echo "eco-metal-selftest: FAIL $(ECO_BASE)/final.odb or its sign-off parasitics are missing"; exit 1; }
	@mkdir -p $(ECO_BUILD)_selftest
	@for case in "untaken:spare spare_c00_08_inv_1 was not taken" "metal5:has wiring on Metal5" \
	    "syntax:unknown edit 'insert'" "clock_gate:is a clock net, which takes only a taken spare flip-flop's clock pin" \
	    "clock_design:is a clock net, which takes only a taken spare flip-flop's clock pin" \
	    "clock_signal:must join a clock net"; do \
	    name=$${case%%:*}; expect=$${case#*:}; \
	    if ECO_DIR=$(ECO_BUILD)_selftest/$$name ECO_STEP=edit PATCH=tests/cases/eco_bad_$$name.patch $(ECO_METAL) \
	        > $(ECO_BUILD)_selftest/$$name.log 2>&1; then \
	        tail -20 $(ECO_BUILD)_selftest/$$name.log; echo "eco-metal-selftest: the $$name patch passed"; exit 1; \
	    fi; \
	    grep -m1 "ECO metal: FAIL .*$$expect" $(ECO_BUILD)_selftest/$$name.log || \
	        { tail -20 $(ECO_BUILD)_selftest/$$name.log; echo "eco-metal-selftest: no failure for the $$name patch"; exit 1; }; \
	done
	@for case in "no_room:routing violations" "held:came back with other wiring"; do \
	    name=$${case%%:*}; expect=$${case#*:}; \
	    ECO_DIR=$(ECO_BUILD)_selftest/$$name ECO_STEP=edit ECO_TEST=$$name PATCH=$(ECO_PATCH) $(ECO_METAL) \
	        > $(ECO_BUILD)_selftest/$${name}_edit.log 2>&1 || \
	        { tail -20 $(ECO_BUILD)_selftest/$${name}_edit.log; echo "eco-metal-selftest: the $$name edit failed"; exit 1; }; \
	    if ECO_DIR=$(ECO_BUILD)_selftest/$$name ECO_STEP=route ECO_TEST=$$name $(ECO_METAL) \
	        > $(ECO_BUILD)_selftest/$$name.log 2>&1; then \
	        tail -20 $(ECO_BUILD)_selftest/$$name.log; echo "eco-metal-selftest: the $$name route passed"; exit 1; \
	    fi; \
	    grep -m1 "ECO metal: FAIL .*$$expect" $(ECO_BUILD)_selftest/$$name.log || \
	        { tail -20 $(ECO_BUILD)_selftest/$$name.log; echo "eco-metal-selftest: no failure for the $$name route"; exit 1; }; \
	done

# Whole sign-off of one grade
# The strict antenna check takes over half an hour, so it runs beside the other steps.
signoff-grade: $(BUILD)/final.gds
	$(MAKE) -j2 antenna-strict signoff-steps

signoff-steps: $(BUILD)/final.gds
	$(MAKE) -j1 power-sources views
	$(MAKE) own-checks SCAN_DATABASE=$(BUILD)/final.odb
	$(MAKE) insertion
	signoff run $(CONFIG) --out $(SIGNOFF_DIR)
	$(MAKE) latency-table-selftest
	$(MAKE) insertion-signoff-selftest insertion-signoff
	$(MAKE) macro-paths-selftest
	$(MAKE) views-access-selftest views-readback
	$(MAKE) cell-classes-selftest
	$(MAKE) spare-report-selftest
	$(MAKE) clock-tree-report-selftest
	$(if $(GRADE),$(MAKE) grade-mutants)
	$(MAKE) records

# Antenna ratios of the final GDS with the macros' own wire and gates (scripts/antenna_strict.sh)
# signoff's antenna check reads a macro only through its LEF, so this check stands beside it.
.PHONY: antenna-strict antenna-strict-selftest
ANTENNA_THREADS ?= 4
export ANTENNA_THREADS

antenna-strict: $(FINAL_STAGE)
	@mkdir -p $(LOGS)
	scripts/antenna_strict.sh $(BUILD)/final.gds $(DESIGN) $(BUILD)/antenna_strict 2>&1 | \
	    tee $(LOGS)/antenna_strict.log

# A 300 um wire on one inverter's input must fail, and the inverter alone must pass
antenna-strict-selftest:
	@mkdir -p $(BUILD)/antenna_strict_selftest
	$(PYTHON_EXE) scripts/antenna_case_gds.py --bad $(BUILD)/antenna_strict_selftest/bad.gds
	$(PYTHON_EXE) scripts/antenna_case_gds.py $(BUILD)/antenna_strict_selftest/good.gds
	@if scripts/antenna_strict.sh $(BUILD)/antenna_strict_selftest/bad.gds antenna_case \
	    $(BUILD)/antenna_strict_selftest/bad > $(BUILD)/antenna_strict_selftest/bad.log 2>&1; then \
	    cat $(BUILD)/antenna_strict_selftest/bad.log; echo "antenna-strict-selftest: the long wire passed"; exit 1; \
	fi
	@grep -m1 '^antenna-strict: Ant.b_Metal1: 2 markers, ratio up to 41' $(BUILD)/antenna_strict_selftest/bad.log || \
	    { cat $(BUILD)/antenna_strict_selftest/bad.log; echo "antenna-strict-selftest: no Ant.b marker"; exit 1; }
	scripts/antenna_strict.sh $(BUILD)/antenna_strict_selftest/good.gds antenna_case \
	    $(BUILD)/antenna_strict_selftest/good
	@echo "antenna-strict-selftest: passed"

# Spare cells of the final database: by kind and region, distance to the nearest of each kind, and each one's
# place, size and ties against the record of insertion
.PHONY: spare-report spare-report-selftest

spare-report: $(FINAL_STAGE)
	@mkdir -p $(LOGS) $(BUILD)/reports
	ODB=$(FINAL_ODB) RECORD=$(SPARE_RECORD) DUMP=$(BUILD)/reports/spare_positions.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/spare_report.tcl 2>&1 | tee $(LOGS)/spare_report.log
	@grep -q '^Spare report: checks PASS' $(LOGS)/spare_report.log
	python3 scripts/spare_report.py --positions $(BUILD)/reports/spare_positions.txt \
	    --out $(BUILD)/reports/spare_report.rpt --title "Spare cells of $(FINAL_ODB)" 2>&1 | tee -a $(LOGS)/spare_report.log
	@grep -q '^Spare report: PASS' $(LOGS)/spare_report.log

# Each bad input must fail: a spare on a signal, a spare removed, a spare resized, an unparsed positions file, a
# missing list of used spares, and with a list given, the list less one of its spares
spare-report-selftest: $(FINAL_STAGE)
	@mkdir -p $(LOGS) $(BUILD)/reports
	@for test in signal removed resized; do \
	    if SPARE_TEST=$$test ODB=$(FINAL_ODB) RECORD=$(SPARE_RECORD) DUMP=$(BUILD)/reports/spare_positions_$$test.txt \
	        $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/spare_report.tcl > $(LOGS)/spare_report_$$test.log 2>&1; then \
	        cat $(LOGS)/spare_report_$$test.log; echo "spare-report-selftest: the $$test spare passed"; exit 1; \
	    fi; \
	    grep -m1 '^Spare report: FAIL' $(LOGS)/spare_report_$$test.log || \
	        { tail -20 $(LOGS)/spare_report_$$test.log; echo "spare-report-selftest: no failure for $$test"; exit 1; }; \
	done
	@echo "spare x" > $(BUILD)/reports/spare_positions_bad.txt
	@if python3 scripts/spare_report.py --positions $(BUILD)/reports/spare_positions_bad.txt \
	    --out $(BUILD)/reports/spare_report_bad.rpt --title bad > $(LOGS)/spare_report_bad.log 2>&1; then \
	    cat $(LOGS)/spare_report_bad.log; echo "spare-report-selftest: the unparsed positions passed"; exit 1; \
	fi
	@grep -m1 '^Spare report: FAIL unparsed' $(LOGS)/spare_report_bad.log
	@if USED_SPARES=$(BUILD)/missing_used_spares.txt ODB=$(FINAL_ODB) RECORD=$(SPARE_RECORD) \
	    DUMP=$(BUILD)/reports/spare_positions_no_list.txt $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    scripts/spare_report.tcl > $(LOGS)/spare_report_no_list.log 2>&1; then \
	    cat $(LOGS)/spare_report_no_list.log; echo "spare-report-selftest: the missing list passed"; exit 1; \
	fi
	@grep -m1 '^Spare report: FAIL cannot read used spares' $(LOGS)/spare_report_no_list.log
	$(if $(USED_SPARES),@$(MAKE) --no-print-directory spare-report-short-list)
	$(MAKE) spare-report

# A spare that the patch connects but the list leaves out must fail as a spare on a signal
.PHONY: spare-report-short-list
SHORT_LIST = $(BUILD)/reports/used_spares_short.txt

spare-report-short-list:
	@mkdir -p $(LOGS) $(BUILD)/reports
	@omitted=$$(awk '{ sub(/#.*/, "") } NF { name = $$2 } END { print name }' $(USED_SPARES)); \
	test -n "$$omitted" || { echo "spare-report-selftest: no spare in $(USED_SPARES)"; exit 1; }; \
	awk -v name=$$omitted '{ line = $$0; sub(/#.*/, "", line); split(line, field) } field[2] != name { print }' \
	    $(USED_SPARES) > $(SHORT_LIST); \
	echo "spare-report-selftest: the list less $$omitted must fail"; \
	if USED_SPARES=$(SHORT_LIST) ODB=$(FINAL_ODB) RECORD=$(SPARE_RECORD) DUMP=$(BUILD)/reports/spare_positions_short.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/spare_report.tcl > $(LOGS)/spare_report_short.log 2>&1; then \
	    cat $(LOGS)/spare_report_short.log; echo "spare-report-selftest: the list less $$omitted passed"; exit 1; \
	fi; \
	grep -m1 "^Spare report: FAIL $$omitted/" $(LOGS)/spare_report_short.log || \
	    { tail -20 $(LOGS)/spare_report_short.log; echo "spare-report-selftest: no failure of $$omitted"; exit 1; }

# Placed cells by class
.PHONY: cell-classes cell-classes-selftest

cell-classes: $(FINAL_STAGE)
	@mkdir -p $(LOGS)
	ODB=$(FINAL_ODB) REPORT=$(BUILD)/reports/cell_classes.rpt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/cell_classes.tcl 2>&1 | tee $(LOGS)/cell_classes.log

cell-classes-selftest: $(FINAL_STAGE)
	@mkdir -p $(LOGS)
	@echo "cell-classes-selftest: a gate and a buffer with unknown names must fail"
	@if UNKNOWN_TEST=unknown_cell ODB=$(FINAL_ODB) REPORT=$(BUILD)/reports/cell_classes_unknown.rpt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/cell_classes.tcl > $(LOGS)/cell_classes_unknown.log 2>&1; then \
	    cat $(LOGS)/cell_classes_unknown.log; echo "cell-classes-selftest: the unknown names passed"; exit 1; \
	fi
	@for name in unknown_cell_gate unknown_cell_buffer; do \
	    grep -m1 "^Cell classes: FAIL no class for $$name " $(LOGS)/cell_classes_unknown.log || \
	    { tail -20 $(LOGS)/cell_classes_unknown.log; echo "cell-classes-selftest: no failure of $$name"; exit 1; }; \
	done
	@echo "cell-classes-selftest: a missing database must fail"
	@if ODB=$(BUILD)/missing.odb REPORT=$(BUILD)/reports/cell_classes_missing.rpt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/cell_classes.tcl > $(LOGS)/cell_classes_missing.log 2>&1; then \
	    cat $(LOGS)/cell_classes_missing.log; echo "cell-classes-selftest: the missing database passed"; exit 1; \
	fi
	@grep -m1 '^Cell classes: FAIL cannot read' $(LOGS)/cell_classes_missing.log || \
	    { tail -20 $(LOGS)/cell_classes_missing.log; echo "cell-classes-selftest: no failure to read"; exit 1; }
	@echo "cell-classes-selftest: a list of used spares that names a cell twice must fail"
	@mkdir -p $(BUILD)/reports
	@printf 'first spare_c00_08_inv_1 sg13g2_inv_1\nsecond spare_c00_08_inv_1 sg13g2_inv_1\n' > $(BUILD)/reports/used_spares_twice.txt
	@if USED_SPARES=$(BUILD)/reports/used_spares_twice.txt ODB=$(FINAL_ODB) REPORT=$(BUILD)/reports/cell_classes_twice.rpt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/cell_classes.tcl > $(LOGS)/cell_classes_twice.log 2>&1; then \
	    cat $(LOGS)/cell_classes_twice.log; echo "cell-classes-selftest: the list with a cell twice passed"; exit 1; \
	fi
	@grep -m1 '^Cell classes: FAIL line 2 of .* names spare_c00_08_inv_1 again' $(LOGS)/cell_classes_twice.log || \
	    { tail -20 $(LOGS)/cell_classes_twice.log; echo "cell-classes-selftest: no failure of the list"; exit 1; }
	@echo "cell-classes-selftest: the final database must pass"
	ODB=$(FINAL_ODB) REPORT=$(BUILD)/reports/cell_classes.rpt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/cell_classes.tcl 2>&1 | tee $(LOGS)/cell_classes.log

# Clock tree by level, with sign-off's parasitics and power
.PHONY: clock-tree-report clock-tree-report-selftest

clock-tree-report: $(BUILD)/final.gds
	@mkdir -p $(LOGS)
	ODB=$(BUILD)/final.odb SIGNOFF_DIR=$(SIGNOFF_DIR) REPORT=$(BUILD)/reports/clock_tree.rpt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/clock_tree_report.tcl 2>&1 | tee $(LOGS)/clock_tree_report.log

clock-tree-report-selftest: $(BUILD)/placed.odb $(BUILD)/final.gds
	@mkdir -p $(LOGS)
	@echo "clock-tree-report-selftest: a placed database without a tree must fail"
	@if ODB=$(BUILD)/placed.odb SIGNOFF_DIR=$(SIGNOFF_DIR) REPORT=$(BUILD)/reports/clock_tree_placed.rpt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/clock_tree_report.tcl > $(LOGS)/clock_tree_placed.log 2>&1; then \
	    cat $(LOGS)/clock_tree_placed.log; echo "clock-tree-report-selftest: the placed database passed"; exit 1; \
	fi
	@grep -m1 '^Clock tree report: FAIL no clock tree in ' $(LOGS)/clock_tree_placed.log || \
	    { tail -20 $(LOGS)/clock_tree_placed.log; echo "clock-tree-report-selftest: no failure of the missing tree"; exit 1; }
	@echo "clock-tree-report-selftest: the final database must pass"
	ODB=$(BUILD)/final.odb SIGNOFF_DIR=$(SIGNOFF_DIR) REPORT=$(BUILD)/reports/clock_tree.rpt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/clock_tree_report.tcl 2>&1 | tee $(LOGS)/clock_tree_report.log

# Routed clock offsets of this build's balance groups
# The clock tree stage balances with the grade's table in flow/ (CLOCK_OFFSETS). This writes a new table from the
# build's clock tree stage and routed layout into reports/; copying it over the committed one changes the next layout.
.PHONY: clock-offsets

clock-offsets: $(BUILD)/cts.odb $(BUILD)/eco.odb
	@mkdir -p $(LOGS)
	KIND=estimate ODB=$(BUILD)/cts.odb OUT=$(BUILD)/reports/clock_arrivals_estimate.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/clock_arrivals.tcl 2>&1 | tee $(LOGS)/clock_arrivals_estimate.log
	KIND=routed ODB=$(BUILD)/eco.odb SPEF=$(BUILD)/eco_slow.spef OUT=$(BUILD)/reports/clock_arrivals_routed.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/clock_arrivals.tcl 2>&1 | tee $(LOGS)/clock_arrivals_routed.log
	python3 scripts/clock_offsets.py $(BUILD)/reports/clock_arrivals_estimate.txt $(BUILD)/reports/clock_arrivals_routed.txt \
	    "clock tree stage (cts.odb) and post-route ECO (eco.odb, eco_slow.spef) of $(CONFIG_NAME) at $$(git rev-parse --short HEAD), $(THREADS) threads" \
	    > $(BUILD)/reports/clock_offsets.tsv
	@echo "clock-offsets: wrote $(BUILD)/reports/clock_offsets.tsv"

# Clock insertion on sign-off's layout and parasitics
.PHONY: insertion-signoff insertion-signoff-selftest

insertion-signoff:
	@mkdir -p $(LOGS)
	CORNER=slow ODB=$(SIGNOFF_DIR)/layout/final.odb SPEF=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	    REPORT=$(BUILD)/reports/insertion_signoff_slow.rpt $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    scripts/report_insertion.tcl 2>&1 | tee $(LOGS)/insertion_signoff_slow.log
	CORNER=fast ODB=$(SIGNOFF_DIR)/layout/final.odb SPEF=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef \
	    REPORT=$(BUILD)/reports/insertion_signoff_fast.rpt $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    scripts/report_insertion.tcl 2>&1 | tee $(LOGS)/insertion_signoff_fast.log

insertion-signoff-selftest:
	@mkdir -p $(LOGS) $(BUILD)/insertion_signoff_bare
	@echo "insertion-signoff-selftest: a missing SPEF must fail"
	@if CORNER=slow ODB=$(SIGNOFF_DIR)/layout/final.odb SPEF=$(BUILD)/missing.spef \
	    REPORT=$(BUILD)/insertion_signoff_bare/missing.rpt $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    scripts/report_insertion.tcl > $(LOGS)/insertion_signoff_missing.log 2>&1; then \
	    cat $(LOGS)/insertion_signoff_missing.log; echo "insertion-signoff-selftest: the missing SPEF passed"; exit 1; \
	fi
	@grep -m1 '^Insertion: FAIL cannot read SPEF' $(LOGS)/insertion_signoff_missing.log || \
	    { tail -20 $(LOGS)/insertion_signoff_missing.log; echo "insertion-signoff-selftest: no failure to read"; exit 1; }
	@echo "insertion-signoff-selftest: a SPEF without the core_clk_tap net must fail"
	@awk '/^\*NAME_MAP/ { map = 1 } map && $$2 == "core_clk_tap" { id = $$1 } \
	    /^\*D_NET / { skip = ($$2 == id || $$2 == "core_clk_tap") } !skip { print } /^\*END/ { skip = 0 }' \
	    $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef > $(BUILD)/insertion_signoff_bare/slow.spef
	@if CORNER=slow ODB=$(SIGNOFF_DIR)/layout/final.odb SPEF=$(BUILD)/insertion_signoff_bare/slow.spef \
	    REPORT=$(BUILD)/insertion_signoff_bare/slow.rpt $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    scripts/report_insertion.tcl > $(LOGS)/insertion_signoff_bare.log 2>&1; then \
	    cat $(LOGS)/insertion_signoff_bare.log; echo "insertion-signoff-selftest: the SPEF without core_clk_tap passed"; exit 1; \
	fi
	@grep -m1 '^Insertion: FAIL clock net core_clk_tap lacks parasitics' $(LOGS)/insertion_signoff_bare.log || \
	    { tail -20 $(LOGS)/insertion_signoff_bare.log; echo "insertion-signoff-selftest: no failure of core_clk_tap"; exit 1; }

# Macro path timing on sign-off's layout and parasitics
.PHONY: macro-paths macro-paths-selftest
MACRO_PATHS = $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/macro_paths.tcl
MACRO_PATHS_SLOW = CORNER=slow ODB=$(SIGNOFF_DIR)/layout/final.odb SPEF=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
MACRO_PATHS_FAST = CORNER=fast ODB=$(SIGNOFF_DIR)/layout/final.odb SPEF=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
MACRO_PATHS_BAD = $(BUILD)/macro_paths_bad

macro-paths:
	@mkdir -p $(LOGS)
	$(MACRO_PATHS_SLOW) REPORT=$(BUILD)/reports/macro_paths_slow.rpt $(MACRO_PATHS) 2>&1 | tee $(LOGS)/macro_paths_slow.log
	$(MACRO_PATHS_FAST) REPORT=$(BUILD)/reports/macro_paths_fast.rpt $(MACRO_PATHS) 2>&1 | tee $(LOGS)/macro_paths_fast.log

macro-paths-selftest:
	@mkdir -p $(LOGS) $(MACRO_PATHS_BAD)
	@echo "macro-paths-selftest: a setup limit of 10 ns must fail"
	@if SETUP_LIMIT=10.0 $(MACRO_PATHS_SLOW) REPORT=$(MACRO_PATHS_BAD)/setup.rpt $(MACRO_PATHS) \
	    > $(LOGS)/macro_paths_setup.log 2>&1; then \
	    cat $(LOGS)/macro_paths_setup.log; echo "macro-paths-selftest: the setup limit passed"; exit 1; \
	fi
	@for group in "read data" "port-A address" "port-B address"; do \
	    grep -m1 "^Macro paths: FAIL slow $$group setup .* under +10.000" $(LOGS)/macro_paths_setup.log || \
	    { tail -20 $(LOGS)/macro_paths_setup.log; echo "macro-paths-selftest: no setup failure of $$group"; exit 1; }; \
	done
	@echo "macro-paths-selftest: a hold limit of 2 ns must fail at the fast corner"
	@if HOLD_LIMIT=2.0 $(MACRO_PATHS_FAST) REPORT=$(MACRO_PATHS_BAD)/hold.rpt $(MACRO_PATHS) \
	    > $(LOGS)/macro_paths_hold.log 2>&1; then \
	    cat $(LOGS)/macro_paths_hold.log; echo "macro-paths-selftest: the hold limit passed"; exit 1; \
	fi
	@grep -m1 '^Macro paths: FAIL fast port-A write data hold .* under +2.000' $(LOGS)/macro_paths_hold.log || \
	    { tail -20 $(LOGS)/macro_paths_hold.log; echo "macro-paths-selftest: no hold failure"; exit 1; }
	@echo "macro-paths-selftest: a missing database must fail"
	@if CORNER=slow ODB=$(BUILD)/missing.odb SPEF=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	    REPORT=$(MACRO_PATHS_BAD)/missing_odb.rpt $(MACRO_PATHS) > $(LOGS)/macro_paths_missing_odb.log 2>&1; then \
	    cat $(LOGS)/macro_paths_missing_odb.log; echo "macro-paths-selftest: the missing database passed"; exit 1; \
	fi
	@grep -m1 '^Macro paths: FAIL cannot read .*missing.odb' $(LOGS)/macro_paths_missing_odb.log || \
	    { tail -20 $(LOGS)/macro_paths_missing_odb.log; echo "macro-paths-selftest: no failure to read"; exit 1; }
	@echo "macro-paths-selftest: a missing SPEF must fail"
	@if CORNER=slow ODB=$(SIGNOFF_DIR)/layout/final.odb SPEF=$(BUILD)/missing.spef \
	    REPORT=$(MACRO_PATHS_BAD)/missing_spef.rpt $(MACRO_PATHS) > $(LOGS)/macro_paths_missing_spef.log 2>&1; then \
	    cat $(LOGS)/macro_paths_missing_spef.log; echo "macro-paths-selftest: the missing SPEF passed"; exit 1; \
	fi
	@grep -m1 '^Macro paths: FAIL cannot read SPEF' $(LOGS)/macro_paths_missing_spef.log || \
	    { tail -20 $(LOGS)/macro_paths_missing_spef.log; echo "macro-paths-selftest: no failure to read"; exit 1; }
	@echo "macro-paths-selftest: a SPEF without the core_clk_macro net must fail"
	@awk '/^\*NAME_MAP/ { map = 1 } map && $$2 == "core_clk_macro" { id = $$1 } \
	    /^\*D_NET / { skip = ($$2 == id || $$2 == "core_clk_macro") } !skip { print } /^\*END/ { skip = 0 }' \
	    $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef > $(MACRO_PATHS_BAD)/slow.spef
	@if CORNER=slow ODB=$(SIGNOFF_DIR)/layout/final.odb SPEF=$(MACRO_PATHS_BAD)/slow.spef \
	    REPORT=$(MACRO_PATHS_BAD)/bare.rpt $(MACRO_PATHS) > $(LOGS)/macro_paths_bare.log 2>&1; then \
	    cat $(LOGS)/macro_paths_bare.log; echo "macro-paths-selftest: the SPEF without core_clk_macro passed"; exit 1; \
	fi
	@grep -m1 '^Macro paths: FAIL clock net core_clk_macro lacks parasitics' $(LOGS)/macro_paths_bare.log || \
	    { tail -20 $(LOGS)/macro_paths_bare.log; echo "macro-paths-selftest: no failure of core_clk_macro"; exit 1; }
	@echo "macro-paths-selftest: groups without pins or paths must fail"
	@if MACRO_GROUPS=tests/cases/macro_paths_wrong_groups.tcl $(MACRO_PATHS_SLOW) REPORT=$(MACRO_PATHS_BAD)/groups.rpt \
	    $(MACRO_PATHS) > $(LOGS)/macro_paths_groups.log 2>&1; then \
	    cat $(LOGS)/macro_paths_groups.log; echo "macro-paths-selftest: the wrong groups passed"; exit 1; \
	fi
	@for pattern in 'port-A select: no pin of .* matches A_CS' 'port-B write data: no constrained setup path' \
	    'delay trims: no pin of .* has setup and hold arcs'; do \
	    grep -m1 "^Macro paths: FAIL $$pattern" $(LOGS)/macro_paths_groups.log || \
	    { tail -20 $(LOGS)/macro_paths_groups.log; echo "macro-paths-selftest: no failure '$$pattern'"; exit 1; }; \
	done
	@echo "macro-paths-selftest: sign-off's layout must pass"
	@$(MAKE) --no-print-directory macro-paths

# Records of a whole run: worst paths, pin table, clock arrivals and the integration tables
SIGNOFF_DIR = build/signoff/$(CONFIG_NAME)
RUN ?= make signoff, $(shell git rev-parse --short HEAD)
.PHONY: records

records: $(if $(GRADE),records-grade,records-125mhz)

# The grade's records go to runs/, beside the 125 MHz grade's tables in doc/
.PHONY: records-125mhz records-grade
records-grade:
	CLOSURE_RECORD=runs/closure_paths_$(GRADE).rst CLOSURE_WORK=$(BUILD)/closure_paths \
	    scripts/closure_paths.sh $(SIGNOFF_DIR) 2>&1 | tee $(LOGS)/closure_paths.log
	cp $(BUILD)/reports/cell_classes.rpt runs/cell_classes_$(GRADE).rpt
	python3 scripts/cell_class_table.py --run "$(RUN)" --labels "release 1.4, 3ff6794" "this run" \
	    --out runs/cell_class_$(GRADE)_1.8.rst runs/cell_classes_$(GRADE)_1.4.rpt $(BUILD)/reports/cell_classes.rpt

records-125mhz:
	CLOSURE_WORK=$(BUILD)/closure_paths scripts/closure_paths.sh $(SIGNOFF_DIR) 2>&1 | tee $(LOGS)/closure_paths.log
	python3 scripts/pin_table.py --lef $(VIEWS)/$(DESIGN).lef --run "$(RUN)" --out doc/pin_table.rst
	CORNER=slow ODB=$(SIGNOFF_DIR)/layout/final.odb SPEF=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	    REPORT=$(BUILD)/reports/arrival_slow.rpt $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/report_arrival.tcl
	CORNER=fast ODB=$(SIGNOFF_DIR)/layout/final.odb SPEF=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef \
	    REPORT=$(BUILD)/reports/arrival_fast.rpt $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/report_arrival.tcl
	python3 scripts/cell_class_table.py --run "$(RUN)" --labels "release 1.0, c7485b9" "this run" \
	    --out doc/cell_class_table.rst runs/cell_classes_1.0.rpt $(BUILD)/reports/cell_classes.rpt
	python3 scripts/cell_class_table.py --run "$(RUN)" --labels "release 1.4, 3ff6794" "this run" \
	    --out runs/cell_class_125mhz_1.8.rst runs/cell_classes_1.4.rpt $(BUILD)/reports/cell_classes.rpt
	python3 scripts/integration_tables.py --run "$(RUN)" \
	    --arrival $(BUILD)/reports/arrival_slow.rpt $(BUILD)/reports/arrival_fast.rpt \
	    --scan-chains $(BUILD)/reports/scan_chains.rpt --signoff-report $(SIGNOFF_DIR)/report.json

# Hand-off views of the final database
.PHONY: views

VIEWS = $(BUILD)/views

views: $(VIEWS)/$(DESIGN).lef

$(BUILD)/views.stamp: $(BUILD)/final.gds $(BUILD)/final.odb flow/handoff.tcl flow/spef_strip.py flow/lef_pin_cutouts.py $(LAYOUT_SETTINGS) $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(stamp)

define write_views
@rm -rf $(1)/views
@mkdir -p $(1)/views $(1)/logs
cp $(1)/final.gds $(1)/views/$(DESIGN).gds
@for view in abstract slow slow_shift fast fast_shift func shift; do \
    echo "views: writing the $$view view"; \
    BUILD=$(1) VIEW=$$view $(OPENROAD) -exit -no_init -threads $(THREADS) flow/handoff.tcl 2>&1 | tee $(1)/logs/handoff_$$view.log | grep -E '^(Hand-off|spef_strip|worst|Error)' || exit 1; \
done
@ls -l $(1)/views
endef

$(VIEWS)/$(DESIGN).lef: $(BUILD)/views.stamp
	$(call write_views,$(BUILD))

# Read-back of the hand-off views as chip integration reads them
.PHONY: views-readback

views-readback: views
	READBACK_WORK=$(BUILD)/views_readback scripts/views_readback.sh $(VIEWS) 2>&1 | tee $(LOGS)/views_readback.log

# Self-test of the supply feed and pin access check
.PHONY: views-access-selftest

views-access-selftest: views
	READBACK_WORK=$(BUILD)/views_readback scripts/views_readback.sh --access-selftest $(VIEWS) 2>&1 | tee $(LOGS)/views_access_selftest.log

# Latency of the grade against the specification's table
.PHONY: latency-table latency-table-selftest
SPEC ?= doc/specification.rst
LATENCY_TABLE = python3 scripts/latency_table.py --config $(CONFIG_NAME) --report $(SIGNOFF_DIR)/report.json

latency-table:
	@mkdir -p $(LOGS)
	$(LATENCY_TABLE) --spec $(SPEC) 2>&1 | tee $(LOGS)/latency_table.log

latency-table-selftest:
	@mkdir -p $(LOGS) $(BUILD)/latency_table_wrong
	@echo "latency-table-selftest: a $(CONFIG_NAME) latency entry one cycle off must fail"
	@awk -v name=$(CONFIG_NAME) '/^\.\. list-table:: Latency by grade$$/ { table = 1; print; next } \
	    table && /^[^ ]/ { table = 0 } table && $$2 == "``" name "``" { row = 3 } \
	    row && --row == 0 { $$0 = "     - " ($$2 + 1) } { print }' $(SPEC) > $(BUILD)/latency_table_wrong/specification.rst
	@if cmp -s $(SPEC) $(BUILD)/latency_table_wrong/specification.rst; then \
	    echo "latency-table-selftest: no $(CONFIG_NAME) entry to change in $(SPEC)"; exit 1; \
	fi
	@if $(LATENCY_TABLE) --spec $(BUILD)/latency_table_wrong/specification.rst > $(LOGS)/latency_table_wrong.log 2>&1; then \
	    cat $(LOGS)/latency_table_wrong.log; echo "latency-table-selftest: the wrong entry passed"; exit 1; \
	fi
	@grep -m1 "^latency_table: FAIL table entry $(CONFIG_NAME) " $(LOGS)/latency_table_wrong.log || \
	    { tail -20 $(LOGS)/latency_table_wrong.log; echo "latency-table-selftest: no failure of the $(CONFIG_NAME) entry"; exit 1; }
	@echo "latency-table-selftest: the specification's table must pass"
	$(LATENCY_TABLE) --spec $(SPEC) 2>&1 | tee $(LOGS)/latency_table.log

# Netlist of each grade against release 1.4's, first synthesized at b642ddd from the one top and update and the one
# Liberty
# Release 1.6 changes the function, so this comparison runs at commit ff36c6e, outside make signoff and CI.
.PHONY: compare-release compare-release-selftest
REVISION ?= b642ddd

compare-release: $(BUILD)/synth.v
	@mkdir -p $(LOGS)
	scripts/compare_release_netlist.sh $(REVISION) $(BUILD)/synth.v 2>&1 | tee $(LOGS)/compare_release.log

compare-release-selftest: $(BUILD)/synth.v
	@mkdir -p $(LOGS) $(BUILD)/compare_release_altered
	@echo "compare-release-selftest: a netlist with one cell changed must fail"
	@sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nand2_2 /' $(BUILD)/synth.v > $(BUILD)/compare_release_altered/synth.v
	@if cmp -s $(BUILD)/synth.v $(BUILD)/compare_release_altered/synth.v; then \
	    echo "compare-release-selftest: no sg13g2_nand2_1 to change in $(BUILD)/synth.v"; exit 1; \
	fi
	@if COMPARE_WORK=$(BUILD)/compare_release_altered scripts/compare_release_netlist.sh $(REVISION) \
	    $(BUILD)/compare_release_altered/synth.v > $(LOGS)/compare_release_altered.log 2>&1; then \
	    cat $(LOGS)/compare_release_altered.log; echo "compare-release-selftest: the altered netlist passed"; exit 1; \
	fi
	@grep -m1 '^compare_release_netlist:   >   sg13g2_nand2_2 ' $(LOGS)/compare_release_altered.log && \
	    grep -m1 '^compare_release_netlist: FAIL .* differs from the netlist of $(REVISION)' $(LOGS)/compare_release_altered.log || \
	    { tail -20 $(LOGS)/compare_release_altered.log; echo "compare-release-selftest: no failure at the altered cell"; exit 1; }
	@echo "compare-release-selftest: the netlist of the working tree must pass"
	scripts/compare_release_netlist.sh $(REVISION) $(BUILD)/synth.v 2>&1 | tee $(LOGS)/compare_release.log

# RTL of each grade against the grade's RTL of release 1.3, proven with eqy
# Release 1.6 changes the function, so this proof runs at commit ff36c6e, outside make signoff and CI.
.PHONY: equivalence equivalence-selftest
EQUIVALENCE_REVISION ?= d018ade
# The self-test moves the update's shift a stage: early in the 7.2 ns grade, late in the 125 MHz grade.
EQUIVALENCE_SHIFT = $(if $(GRADE),6,7)
EQUIVALENCE_ALTERED = $(BUILD)/equivalence_shift_$(EQUIVALENCE_SHIFT)

equivalence:
	@mkdir -p $(LOGS)
	scripts/equivalence.sh $(EQUIVALENCE_REVISION) 2>&1 | tee $(LOGS)/equivalence.log

equivalence-selftest:
	@mkdir -p $(LOGS)
	@echo "equivalence-selftest: RTL with the update's shift in stage $(EQUIVALENCE_SHIFT) must fail"
	@rm -rf $(EQUIVALENCE_ALTERED) && mkdir -p $(EQUIVALENCE_ALTERED) && cp -r rtl $(EQUIVALENCE_ALTERED)/rtl
	@sed -i 's/parameter int SHIFT_STAGE = GRADE_7P2 ? 7 : 6,/parameter int SHIFT_STAGE = $(EQUIVALENCE_SHIFT),/' \
	    $(EQUIVALENCE_ALTERED)/rtl/condor_ce.sv
	@if cmp -s rtl/condor_ce.sv $(EQUIVALENCE_ALTERED)/rtl/condor_ce.sv; then \
	    echo "equivalence-selftest: no SHIFT_STAGE default to change in rtl/condor_ce.sv"; exit 1; \
	fi
	@diff rtl/condor_ce.sv $(EQUIVALENCE_ALTERED)/rtl/condor_ce.sv | grep '^>' || true
	@if EQUIVALENCE_RTL=$(EQUIVALENCE_ALTERED)/rtl EQUIVALENCE_WORK=$(EQUIVALENCE_ALTERED) \
	    scripts/equivalence.sh $(EQUIVALENCE_REVISION) > $(LOGS)/equivalence_altered.log 2>&1; then \
	    cat $(LOGS)/equivalence_altered.log; echo "equivalence-selftest: the moved shift passed"; exit 1; \
	fi
	@grep -m1 '^equivalence: FAIL partition condor_ce\.u_update\.g_term\.[0-9]*\.g_part\.[0-9]*\.shifted ' \
	    $(LOGS)/equivalence_altered.log || \
	    { tail -20 $(LOGS)/equivalence_altered.log; echo "equivalence-selftest: no failure at the shift"; exit 1; }
	@echo "equivalence-selftest: the working tree's RTL must pass"
	scripts/equivalence.sh $(EQUIVALENCE_REVISION) 2>&1 | tee $(LOGS)/equivalence.log

# Gain hold RTL of each grade against the grade's RTL of release 1.5, proven with eqy with the new mode bit cut to 0
# This proof runs at commit ff36c6e on the patched copy, outside make signoff and CI.
# The release names its blocks as the patched copy does, so the rules for the renames since release 1.3 are off.
.PHONY: gain-hold-equivalence gain-hold-equivalence-selftest
GAIN_HOLD_REVISION ?= 313857d
GAIN_HOLD_BIT = u_regfile.shadow_mode[2]
GAIN_HOLD_WORK = $(BUILD)/gain_hold_equivalence
GAIN_HOLD_EQUIVALENCE = EQUIVALENCE_RTL=$(GAIN_HOLD)/rtl EQUIVALENCE_RENAMES=0 scripts/equivalence.sh $(GAIN_HOLD_REVISION)

gain-hold-equivalence: gain-hold-sources
	@mkdir -p $(LOGS)
	EQUIVALENCE_WORK=$(GAIN_HOLD_WORK) EQUIVALENCE_CUT='$(GAIN_HOLD_BIT)=0' $(GAIN_HOLD_EQUIVALENCE) 2>&1 \
	    | tee $(LOGS)/gain_hold_equivalence.log

gain-hold-equivalence-selftest: gain-hold-sources
	@mkdir -p $(LOGS)
	@echo "gain-hold-equivalence-selftest: the patched RTL without the cut must fail at the mode readback and the hold"
	@if EQUIVALENCE_WORK=$(GAIN_HOLD_WORK)_uncut $(GAIN_HOLD_EQUIVALENCE) \
	    > $(LOGS)/gain_hold_equivalence_uncut.log 2>&1; then \
	    cat $(LOGS)/gain_hold_equivalence_uncut.log; echo "gain-hold-equivalence-selftest: the uncut RTL passed"; exit 1; \
	fi
	@grep -m1 '^equivalence: FAIL partition condor_ce\.u_regfile\.read_data not equivalent' \
	    $(LOGS)/gain_hold_equivalence_uncut.log && \
	    grep -m1 '^equivalence: FAIL unmatched gate u_aligner\.hold_s1$$' $(LOGS)/gain_hold_equivalence_uncut.log || \
	    { tail -20 $(LOGS)/gain_hold_equivalence_uncut.log; echo "gain-hold-equivalence-selftest: no failure at the mode readback and the hold"; exit 1; }
	@echo "gain-hold-equivalence-selftest: the mode bit cut to 1 must fail at the active mode"
	@if EQUIVALENCE_WORK=$(GAIN_HOLD_WORK)_one EQUIVALENCE_CUT='$(GAIN_HOLD_BIT)=1' $(GAIN_HOLD_EQUIVALENCE) \
	    > $(LOGS)/gain_hold_equivalence_one.log 2>&1; then \
	    cat $(LOGS)/gain_hold_equivalence_one.log; echo "gain-hold-equivalence-selftest: the bit cut to 1 passed"; exit 1; \
	fi
	@grep -m1 '^equivalence: FAIL alias u_regfile\.active_mode has 2 bits, u_regfile\.active_mode 3$$' \
	    $(LOGS)/gain_hold_equivalence_one.log || \
	    { tail -20 $(LOGS)/gain_hold_equivalence_one.log; echo "gain-hold-equivalence-selftest: no failure at the active mode"; exit 1; }
	@echo "gain-hold-equivalence-selftest: a cut of a register that is not there must fail"
	@if EQUIVALENCE_WORK=$(GAIN_HOLD_WORK)_absent EQUIVALENCE_CUT='u_regfile.shadow_hold[2]=0' $(GAIN_HOLD_EQUIVALENCE) \
	    > $(LOGS)/gain_hold_equivalence_absent.log 2>&1; then \
	    cat $(LOGS)/gain_hold_equivalence_absent.log; echo "gain-hold-equivalence-selftest: the absent register passed"; exit 1; \
	fi
	@grep -m1 'Assertion failed: selection contains 0 elements .*: w:u_regfile\.shadow_hold$$' \
	    $(LOGS)/gain_hold_equivalence_absent.log || \
	    { tail -20 $(LOGS)/gain_hold_equivalence_absent.log; echo "gain-hold-equivalence-selftest: no failure of the cut"; exit 1; }
	@echo "gain-hold-equivalence-selftest: a missing RTL folder must fail"
	@if EQUIVALENCE_WORK=$(GAIN_HOLD_WORK)_missing EQUIVALENCE_CUT='$(GAIN_HOLD_BIT)=0' EQUIVALENCE_RTL=$(GAIN_HOLD)/missing \
	    EQUIVALENCE_RENAMES=0 scripts/equivalence.sh $(GAIN_HOLD_REVISION) > $(LOGS)/gain_hold_equivalence_missing.log 2>&1; then \
	    cat $(LOGS)/gain_hold_equivalence_missing.log; echo "gain-hold-equivalence-selftest: the missing folder passed"; exit 1; \
	fi
	@grep -m1 '^equivalence: FAIL missing RTL folder $(GAIN_HOLD)/missing$$' $(LOGS)/gain_hold_equivalence_missing.log || \
	    { tail -20 $(LOGS)/gain_hold_equivalence_missing.log; echo "gain-hold-equivalence-selftest: no failure to read"; exit 1; }
	@echo "gain-hold-equivalence-selftest: the patched RTL with the cut must pass"
	EQUIVALENCE_WORK=$(GAIN_HOLD_WORK) EQUIVALENCE_CUT='$(GAIN_HOLD_BIT)=0' $(GAIN_HOLD_EQUIVALENCE) 2>&1 \
	    | tee $(LOGS)/gain_hold_equivalence.log

# Endpoint count of a 125 MHz sign-off layout timed with the 7.2 ns grade's constraints
.PHONY: grade-trial
TRIAL_FROM ?= build/signoff/$(DESIGN)
TRIAL_OUT ?= build/grade_trial
SLOW_LIBRARIES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIBRARIES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

grade-trial:
	@mkdir -p $(TRIAL_OUT)
	@for mode in func shift; do \
	    TRIAL_LAYOUT=$(TRIAL_FROM)/layout/final.odb TRIAL_SPEF=$(TRIAL_FROM)/parasitics/slow_1p08V_125C.spef \
	    TRIAL_LIBRARIES="$(SLOW_LIBRARIES)" TRIAL_SDC=constraints/condor_ce_7p2_$$mode.sdc TRIAL_CHECK=setup \
	    TRIAL_OUTPUT=$(TRIAL_OUT)/$${mode}_slow_setup $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/grade_trial.tcl \
	    | tee $(TRIAL_OUT)/$${mode}_slow_setup.log | grep '^grade_trial:' || exit 1; \
	    TRIAL_LAYOUT=$(TRIAL_FROM)/layout/final.odb TRIAL_SPEF=$(TRIAL_FROM)/parasitics/fast_1p32V_m40C.spef \
	    TRIAL_LIBRARIES="$(FAST_LIBRARIES)" TRIAL_SDC=constraints/condor_ce_7p2_$$mode.sdc TRIAL_CHECK=hold TRIAL_WINDOW=0.1 \
	    TRIAL_OUTPUT=$(TRIAL_OUT)/$${mode}_fast_hold $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/grade_trial.tcl \
	    | tee $(TRIAL_OUT)/$${mode}_fast_hold.log | grep '^grade_trial:' || exit 1; \
	done

# Mutants in the stages of the 7.2 ns grade
.PHONY: grade-mutants

grade-mutants:
	@mkdir -p $(LOGS)
	scripts/grade_mutants.sh 2>&1 | tee $(LOGS)/grade_mutants.log
