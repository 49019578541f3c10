# Oswego-FEC: flow for the partition (core-*) and the top (top-*)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES ?= 4
PYTHON ?= python3
BUILD := build/flow

export TMPDIR := /tmp

# ORFS for one level; every stage's console output is kept beside its results
orfs = mkdir -p $(BUILD)/$(1) && \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
		WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
		NUM_CORES=$(NUM_CORES) $(2) \
		2>&1 | tee $(BUILD)/$(1)/make-$(notdir $(firstword $(2))).log

results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

# the partition's final result: the ECO stage's variant (the base variant
# before it, for early views), and the top's. Revision 2 is variant rev2 of
# both levels (mk/rev2.mk), signed off under its own configurations.
CORE_VARIANT ?= eco
core_final = $(BUILD)/fec_core/results/ihp-sg13g2/fec_core/$(CORE_VARIANT)
TOP_VARIANT ?= base
top_final = $(BUILD)/fec_top/results/ihp-sg13g2/fec_top/$(TOP_VARIANT)
CORE_SIGNOFF ?= fec_core
TOP_SIGNOFF ?= fec_top
signoff_name = $(if $(filter fec_core,$(1)),$(CORE_SIGNOFF),$(TOP_SIGNOFF))

# ORFS does not see a changed outline: when the derived outline differs from
# the one that the level was floorplanned with, the floorplan and every later
# stage are removed so that they are built again
outline_guard = mkdir -p $(BUILD)/$(1) && \
	for key in die_area core_area; do tclsh flow/lib/outline.tcl $$key $(1); done > $(BUILD)/$(1)/outline.new && \
	if ! cmp -s $(BUILD)/$(1)/outline.new $(BUILD)/$(1)/outline.txt; then \
		rm -f $(call results,$(1))/2_* $(call results,$(1))/3_* $(call results,$(1))/4_* \
			$(call results,$(1))/5_* $(call results,$(1))/6_*; \
	fi && mv $(BUILD)/$(1)/outline.new $(BUILD)/$(1)/outline.txt

STAGES := synth floorplan place cts route finish

# cell views for counting: the kit's cells and the SRAMs
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(foreach macro,1P_512x64 1P_512x32 2P_512x32,$(SRAM_LEF)/RM_IHPSG13_$(macro)_c2_bm_bist.lef)

.PHONY: all top-netlist $(addprefix core-,$(STAGES)) $(addprefix top-,$(STAGES)) \
	core-build top-build core-abstract core-counts top-counts core-eco core-timing top-timing outline check-floorplan check-floorplan-bad \
	flat-inputs flat-timing flat-timing-bad early ci-flow clean-core clean-top

# Both levels in order: the top needs the partition's views
all:
	$(MAKE) --no-print-directory core-build
	$(MAKE) --no-print-directory top-build

core-build:
	$(MAKE) --no-print-directory -j1 core-synth top-netlist
	$(MAKE) --no-print-directory -j1 core-floorplan core-place core-cts core-route core-finish core-eco core-fill core-abstract

top-build:
	$(MAKE) --no-print-directory -j1 top-synth top-floorplan top-place top-cts top-route top-finish top-fill

# partition
core-synth:
	$(call orfs,fec_core,synth)
	$(MAKE) --no-print-directory core-counts

core-counts:
	TOP=fec_core RESULTS=$(call results,fec_core) OUT=$(BUILD)/fec_core/cells.json LOOP="sym_in tcm_engine dec_out" \
		LEFS="$(LEFS)" openroad -exit -no_init flow/lib/count_cells.tcl 2>&1 | tee $(BUILD)/fec_core/count_cells.log

core-floorplan:
	$(call outline_guard,fec_core)
	$(call orfs,fec_core,floorplan)

core-place core-cts core-route core-finish: core-%:
	$(call orfs,fec_core,$*)

# Timing and layout views of the partition for the top, each corner in a
# session of its own: with several corners loaded, every view gets the slow
# clock-to-output. ABSTRACT_SOURCE=3_place gives early views before the
# partition is routed.
#
# The views are written from a copy of the stage's SDC without the driving
# cell on clk. write_timing_model counts that cell into the clock tree path,
# and before the tree it drives the whole clock net (14 ns at placement).
# Beside them goes the registers' mean insertion behind the clock pin at each
# corner, on sign-off's extraction of the routed partition, to which the top's
# clock stage balances the strip.
ABSTRACT_CORNERS := slow fast typ
INSERTION_SPEF := build/signoff_runs/fec_core.final
ABSTRACT_STEM := $(or $(ABSTRACT_SOURCE),6_final)
ABSTRACT_VIEWS := $(firstword $(subst _, ,$(ABSTRACT_STEM)))_views
core-abstract:
	cd $(core_final) && \
		sed '/^set_driving_cell .*\[get_ports {clk}\]$$/d' $(ABSTRACT_STEM).sdc > $(ABSTRACT_VIEWS).sdc && \
		ln -sf $(ABSTRACT_STEM).odb $(ABSTRACT_VIEWS).odb && \
		if [ -f $(ABSTRACT_STEM).spef ]; then ln -sf $(ABSTRACT_STEM).spef $(ABSTRACT_VIEWS).spef; fi
	$(foreach corner,$(ABSTRACT_CORNERS),$(call orfs,fec_core,do-generate_abstract CORNERS=$(corner) \
		ABSTRACT_SOURCE=$(ABSTRACT_VIEWS) FLOW_VARIANT=$(CORE_VARIANT)) && ) true
	$(if $(ABSTRACT_SOURCE),,signoff run signoff/fec_core.toml --only parasitics -D variant=$(CORE_VARIANT) --out $(INSERTION_SPEF))
	$(foreach corner,$(ABSTRACT_CORNERS),$(call orfs,fec_core,run CORNERS=$(corner) ABSTRACT_SOURCE=$(ABSTRACT_VIEWS) \
		FLOW_VARIANT=$(CORE_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/lib/clock_insertion.tcl RUN_LOG_NAME_STEM=insertion_$(corner) \
		INSERTION_SPEF=$(if $(ABSTRACT_SOURCE),,$(CURDIR)/$(INSERTION_SPEF)/parasitics/$(call views_pvt,$(corner)).spef)) && ) true

# top: its netlist and count need no views of the partition, its database does
top-netlist:
	$(call orfs,fec_top,$(CURDIR)/$(call results,fec_top)/1_2_yosys.v)
	$(MAKE) --no-print-directory top-counts

top-synth: top-netlist
	$(call orfs,fec_top,synth)

top-counts:
	TOP=fec_top RESULTS=$(call results,fec_top) OUT=$(BUILD)/fec_top/cells.json LOOP="" \
		LEFS="$(LEFS)" openroad -exit -no_init flow/lib/count_cells.tcl 2>&1 | tee $(BUILD)/fec_top/count_cells.log

top-floorplan:
	$(call outline_guard,fec_top)
	$(call orfs,fec_top,floorplan)

top-place top-cts top-route top-finish: top-%:
	$(call orfs,fec_top,$*)

# timing of a placed level (STAGE=3_place by default)
core-timing:
	$(call orfs,fec_core,run RUN_SCRIPT=$(CURDIR)/flow/lib/timing_report.tcl)
top-timing:
	$(call orfs,fec_top,run RUN_SCRIPT=$(CURDIR)/flow/lib/timing_report.tcl)

# Flat timing of both levels (design review R4), one sta session a corner
# and check: setup and hold at slow, hold at fast, as sign-off times each
# level. Each level's netlist comes from its database
# at FLAT_STAGE. Placed levels get their placement estimate as parasitics and
# ideal clocks; later stages take sign-off's extraction and propagate the
# clocks. The slack limit allows 5% of the period at placement: pass
# FLAT_SLACK_LIMIT=0 once the levels are routed.
FLAT_STAGE ?= 3_place
FLAT_TOP_ODB ?= $(if $(flat_placed),$(call results,fec_top),$(top_final))/$(FLAT_STAGE).odb
FLAT_CORE_ODB ?= $(if $(flat_placed),$(call results,fec_core),$(core_final))/$(FLAT_STAGE).odb
FLAT_SLACK_LIMIT ?= -0.43
FLAT_DIR := $(BUILD)/fec_top/flat
flat_placed = $(filter 3_%,$(FLAT_STAGE))
flat_export = FLAT_ODB=$(2) FLAT_PREFIX=$(FLAT_DIR)/$(1) \
	$(if $(flat_placed),,FLAT_SPEF_FROM=build/signoff/$(call signoff_name,$(1))/parasitics) \
	openroad -exit -no_init -threads $(NUM_CORES) flow/fec_top/flat_export.tcl > $(FLAT_DIR)/export_$(1).log
flat_sta = FLAT_CORNER=$(1) FLAT_CHECK=$(2) FLAT_DIR=$(or $(5),$(FLAT_DIR)) FLAT_REPORT=$(3) FLAT_SLACK_LIMIT=$(FLAT_SLACK_LIMIT) \
	FLAT_PROPAGATED=$(if $(flat_placed),0,1) FLAT_EXTRA=$(4) \
	sta -no_splash -exit -threads $(NUM_CORES) scripts/flat_timing.tcl
FLAT_SESSIONS := slow_setup slow_hold fast_hold

flat-inputs:
	mkdir -p $(FLAT_DIR)
	$(call flat_export,fec_top,$(FLAT_TOP_ODB))
	$(call flat_export,fec_core,$(FLAT_CORE_ODB))

# every session runs, and the target fails after them if any failed
flat-timing: flat-inputs
	status=0; for session in $(FLAT_SESSIONS); do \
		corner=$${session%_*}; check=$${session#*_}; \
		$(call flat_sta,$$corner,$$check,$(FLAT_DIR)/$$session.rpt,) 2>&1 | tee $(FLAT_DIR)/$$session.log || status=1; \
		$(PYTHON) scripts/flat_warnings.py $(FLAT_DIR)/$$session.log || status=1; \
	done; exit $$status

# The flat timing check must fail on a boundary buffer forced 5 ns slow, on a
# missing partition SPEF, on a warning of a kind it does not expect, on a
# partition output over the partition's side of its hold budget, and on a
# top's side over its hold budget at the slow corner alone, each for its own
# reason. The last case runs in all three sessions and must pass the other two.
FLAT_BAD := tests/cases/flat_timing_bad
flat-timing-bad: flat-inputs
	@mkdir -p $(FLAT_DIR)/bad
	@$(call flat_sta,slow,setup,$(FLAT_DIR)/bad/boundary_delay.rpt,$(FLAT_BAD)/boundary_delay.tcl) > $(FLAT_DIR)/bad/boundary_delay.log 2>&1; \
	status=$$?; grep "FLAT TIMING" $(FLAT_DIR)/bad/boundary_delay.log; \
	if [ $$status -eq 0 ]; then echo "flat_timing.tcl passed a boundary buffer forced slow"; exit 1; fi; \
	grep -q "worst slack .* is below the limit" $(FLAT_DIR)/bad/boundary_delay.log || { echo "not caught: slow boundary buffer"; exit 1; }; \
	grep -q "boundary paths use more than their side of the budget" $(FLAT_DIR)/bad/boundary_delay.log || { echo "not caught: boundary budget"; exit 1; }
	@rm -rf $(FLAT_DIR)/bad/missing_spef && mkdir -p $(FLAT_DIR)/bad/missing_spef
	@for file in fec_top.v fec_core.v fec_top_slow.spef; do ln -s $(CURDIR)/$(FLAT_DIR)/$$file $(FLAT_DIR)/bad/missing_spef/; done
	@$(call flat_sta,slow,setup,$(FLAT_DIR)/bad/missing_spef.rpt,,$(FLAT_DIR)/bad/missing_spef) > $(FLAT_DIR)/bad/missing_spef.log 2>&1; \
	status=$$?; grep "FLAT TIMING" $(FLAT_DIR)/bad/missing_spef.log; \
	if [ $$status -eq 0 ]; then echo "flat_timing.tcl passed without the partition's SPEF"; exit 1; fi; \
	grep -q "missing input .*fec_core_slow.spef" $(FLAT_DIR)/bad/missing_spef.log || { echo "not caught: missing SPEF"; exit 1; }
	@$(call flat_sta,slow,setup,$(FLAT_DIR)/bad/stray_warning.rpt,$(FLAT_BAD)/stray_warning.tcl) > $(FLAT_DIR)/bad/stray_warning.log 2>&1; \
	$(PYTHON) scripts/flat_warnings.py $(FLAT_DIR)/bad/stray_warning.log > $(FLAT_DIR)/bad/stray_warning.check; \
	status=$$?; tail -n 1 $(FLAT_DIR)/bad/stray_warning.check; \
	if [ $$status -eq 0 ]; then echo "flat_warnings.py passed a warning of an unexpected kind"; exit 1; fi; \
	grep -q "unexpected warning: .*not found" $(FLAT_DIR)/bad/stray_warning.check || { echo "not caught: stray warning"; exit 1; }
	@$(call flat_sta,fast,hold,$(FLAT_DIR)/bad/fast_output.rpt,$(FLAT_BAD)/fast_output.tcl) > $(FLAT_DIR)/bad/fast_output.log 2>&1; \
	status=$$?; grep "FLAT TIMING" $(FLAT_DIR)/bad/fast_output.log; \
	if [ $$status -eq 0 ]; then echo "flat_timing.tcl passed a partition output over its hold-side budget"; exit 1; fi; \
	awk '$$1 == "ts_tuser" && $$6 < 0 { found = 1 } END { exit !found }' $(FLAT_DIR)/bad/fast_output.rpt || { echo "not caught: ts_tuser hold-side budget"; exit 1; }; \
	grep -q "boundary paths use more than their side of the budget" $(FLAT_DIR)/bad/fast_output.log || { echo "not caught: hold-side budget"; exit 1; }
	@for session in slow_setup fast_hold slow_hold; do \
		corner=$${session%_*}; check=$${session#*_}; \
		$(call flat_sta,$$corner,$$check,$(FLAT_DIR)/bad/slow_hold_$$session.rpt,$(FLAT_BAD)/slow_hold.tcl) \
			> $(FLAT_DIR)/bad/slow_hold_$$session.log 2>&1; \
		status=$$?; grep "FLAT TIMING" $(FLAT_DIR)/bad/slow_hold_$$session.log; \
		if [ $$session != slow_hold ] && [ $$status -ne 0 ]; then echo "the slow-hold case failed at $$session as well"; exit 1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "flat_timing.tcl passed a top side over its hold budget at the slow corner"; exit 1; fi; \
	awk '$$1 == "bist_fail[5]" && $$5 < 0 { found = 1 } END { exit !found }' $(FLAT_DIR)/bad/slow_hold_slow_hold.rpt || { echo "not caught: bist_fail[5] top side at slow hold"; exit 1; }; \
	grep -q "boundary paths use more than their side of the budget" $(FLAT_DIR)/bad/slow_hold_slow_hold.log || { echo "not caught: slow hold budget"; exit 1; }
	@echo "flat timing failed the five bad cases for their planted faults, the slow-hold case at slow hold only"

# The ECO stage on the routed partition, timed with sign-off's extraction of
# it: targets found by class, fixed, rerouted and checked again on its own
# extraction; a layout without targets is written unchanged
#
# Up to three rounds: each works on sign-off's extraction of the layout
# before it and may leave misses that its own edits caused (record 014: clock
# edits moved a trunk's arrival, which left four hold paths under 0 ns after
# rerouting, and a net rerouted in the second round came out with an SRAM
# input's antenna estimate over the target). The last stops with an error if
# any miss is left; a clean layout passes a round unchanged.
ECO_SPEF := build/signoff_runs/fec_core.routed
eco_results = $(BUILD)/fec_core/results/ihp-sg13g2/fec_core/$(1)
eco_round = signoff run signoff/fec_core.toml --only parasitics -D variant=$(1) --out $(ECO_SPEF).$(1) && \
	$(call orfs,fec_core,run FLOW_VARIANT=$(1) RUN_SCRIPT=$(CURDIR)/flow/lib/eco_fix.tcl RUN_LOG_NAME_STEM=eco_fix_$(1) \
		ECO_SPEF_DIR=$(CURDIR)/$(ECO_SPEF).$(1)/parasitics ECO_VARIANT=$(2) ECO_NEXT_ROUND=$(3)) && \
	$(call orfs,fec_core,do-6_report do-gds FLOW_VARIANT=$(2)) && \
	cp $(call eco_results,$(2))/6_1_fill.sdc $(call eco_results,$(2))/6_final.sdc
core-eco:
	$(call eco_round,base,eco_1,1)
	$(call eco_round,eco_1,eco_2,1)
	$(call eco_round,eco_2,eco,0)

# outline as derived from the counts (or the estimate before them)
outline:
	tclsh flow/lib/outline.tcl all

# Floorplan and scan targets on the placed levels
CORE_PLACED ?= 3_place.odb
TOP_PLACED ?= 3_place.odb
check-floorplan:
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --level fec_core --config flow/fec_core/config.mk \
		--odb $(call results,fec_core)/$(CORE_PLACED) \
		$(if $(TOP_REQUIRED)$(wildcard $(call results,fec_top)/$(TOP_PLACED)),--top-odb $(call results,fec_top)/$(TOP_PLACED)) \
		| tee $(BUILD)/fec_core/check_floorplan.log || status=1; \
	$(if $(TOP_REQUIRED)$(wildcard $(call results,fec_top)/$(TOP_PLACED)),$(PYTHON) scripts/check_floorplan.py --level fec_top \
		--config flow/fec_top/config.mk --odb $(call results,fec_top)/$(TOP_PLACED) \
		| tee $(BUILD)/fec_top/check_floorplan.log || status=1;) \
	exit $$status

# A placed partition that breaks the targets on purpose: the check must fail,
# and on each of the faults that the case holds
BAD_CASE := tests/cases/floorplan_bad
BAD_FAULTS := "macro orientation" "keep-outs" "pin sides" "signal routing up to Metal5" "grid on Metal5" "chain 0" \
	"loop cluster clear of the macros" "loop cluster in the L" "utilization over both levels"
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/check_floorplan.py --level fec_core --def $(BAD_CASE)/fec_core.def \
		--config $(BAD_CASE)/config.mk > $(BUILD)/check_floorplan_bad.log; status=$$?; \
	cat $(BUILD)/check_floorplan_bad.log; \
	if [ $$status -ne 1 ]; then echo "check_floorplan.py passed a bad floorplan (exit $$status)"; exit 1; fi; \
	for fault in $(BAD_FAULTS); do \
		grep -q "^FAIL  $$fault" $(BUILD)/check_floorplan_bad.log || { echo "not caught: $$fault"; exit 1; }; \
	done; echo "check_floorplan.py failed the bad case on every planted fault"

# CI: the partition through placement (the halos are legal only once the
# cells are on rows), its floorplan and spare checks, and early sign-off on
# the placed partition and on the top's netlist
ci-flow:
	$(MAKE) --no-print-directory -j1 core-synth top-netlist
	$(MAKE) --no-print-directory -j1 core-floorplan core-place
	$(MAKE) --no-print-directory -j1 check-floorplan check-floorplan-bad spares-bad early

early:
	signoff run signoff/fec_core.toml --early $(call results,fec_core)/3_place.odb
	signoff run signoff/fec_top.toml --early $(call results,fec_top)/1_2_yosys.v

# Verification: the reference model, the bench transmitter against it, and
# the bench and its mutants through sign-off at both levels (each run in its
# own folder)
SIGNOFF_RUNS := build/signoff_runs
.PHONY: model-test bench bench-top bench-core ci
model-test:
	$(PYTHON) -m pytest model tests -q

bench: bench-top bench-core

SIGNOFF_CORES ?= 8
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench-top:
	signoff run signoff/fec_top.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUNS)/fec_top.bench

bench-core:
	signoff run signoff/fec_core.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUNS)/fec_core.bench

# The test command of the README, which CI runs. The benches of both levels
# and the partition's flow run side by side, each with a third of the cores.
CI_SHARE ?= 5
ci: model-test xreset xreset-bad ir-sum-bad check-power-sources-bad antenna-strict-bad fill-bad bench-mutant rev2-model-test
	$(MAKE) --no-print-directory -j3 bench-top bench-core ci-flow NUM_CORES=$(CI_SHARE) SIGNOFF_CORES=$(CI_SHARE)
	$(MAKE) --no-print-directory -j2 bench-rev2-top bench-rev2-core SIGNOFF_CORES=7

clean-core:
	rm -rf $(BUILD)/fec_core
clean-top:
	rm -rf $(BUILD)/fec_top

# Sign-off of the current release from a clean checkout: release 1.2's
# layouts of both levels, revision 2's metal-only change on each (mk/rev2.mk),
# and the revised design's sign-off and own checks. The partition's
# sign-off runs beside the top's change and the partition's density run, and
# the gate-level simulations, the strict antenna deck (mk/antenna.mk) and the
# top's density run beside the top's sign-off. Every step runs even when an
# earlier one fails, each with its log and its time in build/steps, and the
# target fails if any did.
STEPS := build/steps
REV2_VARS := CORE_VARIANT=rev2 TOP_VARIANT=rev2 CORE_SIGNOFF=fec_core_rev2 TOP_SIGNOFF=fec_top_rev2 \
	SPARES_CORE_USED=$(BUILD)/fec_core/reports/ihp-sg13g2/fec_core/rev2/spares_used.txt \
	SPARES_TOP_USED=$(BUILD)/fec_top/reports/ihp-sg13g2/fec_top/rev2/spares_used.txt \
	XRESET_RTL=build/eco/rev2/tree/rtl
step = start=$$(date +%s); $(MAKE) --no-print-directory $(1) > $(STEPS)/$(firstword $(1)).log 2>&1; status=$$?; \
	echo "$(firstword $(1)) $$status $$(date -d @$$start +%H:%M) $$(( $$(date +%s) - start ))" >> $(STEPS)/times.txt; \
	if [ $$status -ne 0 ]; then echo $(firstword $(1)) >> $(STEPS)/failed.txt; fi
.PHONY: signoff signoff-core signoff-top signoff-flat check-floorplan-final
signoff:
	rm -rf $(STEPS) && mkdir -p $(STEPS) && git rev-parse HEAD > $(STEPS)/commit.txt
	$(call step,core-build NUM_CORES=8)
	( $(call step,top-build NUM_CORES=4) ) & ( $(call step,rev2-synth NUM_CORES=4) ); wait
	$(call step,core-rev2 NUM_CORES=8)
	( $(call step,signoff-core SIGNOFF_CORES=8 SIGNOFF_RECORD=--record $(REV2_VARS)) ) & \
	( $(call step,top-rev2 NUM_CORES=4); $(call step,check-power-sources $(REV2_VARS)); \
		$(call step,check-floorplan-final $(REV2_VARS)); $(call step,spares-check $(REV2_VARS)); \
		$(call step,density-core $(REV2_VARS)) ); wait
	( $(call step,signoff-top SIGNOFF_CORES=8 SIGNOFF_RECORD=--record $(REV2_VARS)) ) & \
	( $(call step,gate-scan $(REV2_VARS)); $(call step,gate-standby $(REV2_VARS)); $(call step,gate-bist $(REV2_VARS)); \
		$(call step,xreset $(REV2_VARS)); $(call step,antenna-strict $(REV2_VARS)) ) & \
	( $(call step,density-top $(REV2_VARS)) ); wait
	$(call step,signoff-flat NUM_CORES=8 $(REV2_VARS))
	$(call step,control-nets $(REV2_VARS))
	$(call step,delay-cells $(REV2_VARS))
	$(call step,ir-sum $(REV2_VARS))
	$(call step,views $(REV2_VARS))
	$(call step,views-check $(REV2_VARS))
	$(call step,rev2-compare $(REV2_VARS))
	@cat $(STEPS)/times.txt
	@if [ -s $(STEPS)/failed.txt ]; then echo "make signoff: failed: $$(cat $(STEPS)/failed.txt | xargs)"; exit 1; fi
	@echo "make signoff: every step passed"

signoff-core:
	signoff run signoff/$(CORE_SIGNOFF).toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) 2>&1 | tee $(BUILD)/fec_core/signoff_$(CORE_SIGNOFF).log

signoff-top:
	signoff run signoff/$(TOP_SIGNOFF).toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) 2>&1 | tee $(BUILD)/fec_top/signoff_$(TOP_SIGNOFF).log

# Release bars at both levels, on the layouts that make signoff built and
# against the figures that it recorded, for the current release (revision 2).
# Each run has a folder of its own, so that the top's levels check reads the
# partition's recorded run.
.PHONY: release release-run
release:
	$(MAKE) --no-print-directory release-run $(REV2_VARS)

release-run:
	mkdir -p $(SIGNOFF_RUNS)
	( signoff run signoff/$(CORE_SIGNOFF).toml --release -j 8 --out $(SIGNOFF_RUNS)/$(CORE_SIGNOFF).release \
		> $(SIGNOFF_RUNS)/$(CORE_SIGNOFF).release.log 2>&1; echo $$? > $(SIGNOFF_RUNS)/$(CORE_SIGNOFF).release.status ) & \
	( signoff run signoff/$(TOP_SIGNOFF).toml --release -j 6 --out $(SIGNOFF_RUNS)/$(TOP_SIGNOFF).release \
		> $(SIGNOFF_RUNS)/$(TOP_SIGNOFF).release.log 2>&1; echo $$? > $(SIGNOFF_RUNS)/$(TOP_SIGNOFF).release.status ) & \
	wait
	tail -n 3 $(SIGNOFF_RUNS)/$(CORE_SIGNOFF).release.log $(SIGNOFF_RUNS)/$(TOP_SIGNOFF).release.log
	[ "$$(cat $(SIGNOFF_RUNS)/$(CORE_SIGNOFF).release.status)" = 0 ] && [ "$$(cat $(SIGNOFF_RUNS)/$(TOP_SIGNOFF).release.status)" = 0 ]

# flat timing on the routed netlists with sign-off's parasitics
signoff-flat:
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=6_final FLAT_SLACK_LIMIT=0

check-floorplan-final:
	$(MAKE) --no-print-directory check-floorplan CORE_PLACED=../$(CORE_VARIANT)/6_final.odb TOP_PLACED=../$(TOP_VARIANT)/6_final.odb TOP_REQUIRED=1

# Outline that 53% utilization gives, from the routed areas of both levels
.PHONY: outline-final
outline-final:
	AREA_ODB=$(core_final)/6_final.odb AREA_OUT=$(BUILD)/fec_core/area.json \
		openroad -exit -no_init scripts/layout_area.tcl > $(BUILD)/fec_core/area.log
	AREA_ODB=$(top_final)/6_final.odb AREA_OUT=$(BUILD)/fec_top/area.json \
		openroad -exit -no_init scripts/layout_area.tcl > $(BUILD)/fec_top/area.log
	$(PYTHON) scripts/outline_at_utilization.py $(BUILD)/fec_core/area.json $(BUILD)/fec_top/area.json \
		| tee $(BUILD)/outline_final.txt

# own checks, each in a file of its own
-include $(sort $(wildcard mk/*.mk))
