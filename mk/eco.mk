# The ECO stage's failing twin: its query (flow/lib/eco_fix.tcl with
# ECO_DRY_RUN=1, which stops after the report of classes) must find misses on
# a database that has them, and in each class named. By default that is the
# routed run (variant base) with sign-off's extraction of it, and the classes
# that record 013's routed run has: hold at the fast corner, slew,
# capacitance, register clock slew and SRAM input pins on climbing nets over
# the antenna target, with the port registers over their target from the
# mean that record 015's routed run has too. The routed runs of records 006
# to 008 also had setup and recovery, hold at the slow corner, clock buffers
# over the fanout limit and an SRAM read under the target; name those
# classes for such a layout.
# The layout must be built (make core-route core-finish) and that extraction
# made (the first step of core-eco).
#
#   make eco-fix-bad ECO_BAD_VARIANT=eco ECO_BAD_SPEF=... ECO_BAD_CLASSES="..."
#
# ECO_BAD_CLASSES empty asks only for misses in some class.
ECO_BAD_VARIANT ?= base
ECO_BAD_SPEF ?= build/signoff_runs/fec_core.routed.base/parasitics
ECO_BAD_WORK ?= $(BUILD)/fec_core
ECO_BAD_CLASSES ?= hold_fast max_slew max_capacitance clock_slew port_skew macro_antenna
ECO_BAD_DIR ?= build/checks/eco_fix_bad

.PHONY: eco-fix-bad
eco-fix-bad:
	@mkdir -p $(ECO_BAD_DIR)
	@test -f $(ECO_BAD_WORK)/results/ihp-sg13g2/fec_core/$(ECO_BAD_VARIANT)/6_final.odb || \
		{ echo "eco-fix-bad: no $(ECO_BAD_WORK)/results/ihp-sg13g2/fec_core/$(ECO_BAD_VARIANT)/6_final.odb"; exit 1; }
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/fec_core/config.mk \
		WORK_HOME=$(abspath $(ECO_BAD_WORK)) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(ECO_BAD_VARIANT) \
		run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_fix.tcl RUN_LOG_NAME_STEM=eco_fix_dry_run \
		ECO_SPEF_DIR=$(abspath $(ECO_BAD_SPEF)) ECO_DRY_RUN=1 > $(ECO_BAD_DIR)/query.log 2>&1 || \
		{ tail -n 20 $(ECO_BAD_DIR)/query.log; echo "eco-fix-bad: the query did not run"; exit 1; }
	@grep '^ECO: \|^ECO class' $(ECO_BAD_DIR)/query.log
	@grep -q '^ECO: dry run' $(ECO_BAD_DIR)/query.log || { echo "eco-fix-bad: the query did not finish"; exit 1; }
	@if grep -q '^ECO: no misses' $(ECO_BAD_DIR)/query.log; then \
		echo "eco_fix.tcl found no misses on a database with misses"; exit 1; fi
	@grep -q '^ECO: targets in [1-9]' $(ECO_BAD_DIR)/query.log || { echo "eco-fix-bad: no class with targets"; exit 1; }
	@for class in $(ECO_BAD_CLASSES); do \
		grep -q "^ECO class $$class: [1-9][0-9]* targets" $(ECO_BAD_DIR)/query.log || { echo "not caught: $$class"; exit 1; }; \
	done; echo "eco_fix.tcl found the misses of $(ECO_BAD_VARIANT) in every class asked for"
