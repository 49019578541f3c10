# Own checks: four-state reset simulation and IR drop summed over both levels

CHECKS := build/checks
.PHONY: xreset xreset-bad ir-sum ir-sum-bad

# Four-state reset simulation of fec_top in Icarus, on a flat netlist of the
# RTL that Yosys writes (tb/xreset/netlist.tcl says why). The netlist must
# hold no initial block, so every register starts unknown.
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XRESET_SOURCES := $(foreach macro,2P_512x32 1P_512x64 1P_512x32,$(SRAM_MODELS)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(sort $(wildcard tb/models/*.v)) tb/xreset/xreset_tb.sv

# xreset_run(folder, RTL folder): netlist, build and run, each with its log
xreset_run = rm -rf $(1) && mkdir -p $(1) && \
	XRESET_RTL=$(2) XRESET_MODELS=tb/models XRESET_NETLIST=$(1)/fec_top_flat.v \
		yosys -q -l $(1)/yosys.log -c tb/xreset/netlist.tcl > /dev/null && \
	! grep -n '^ *initial' $(1)/fec_top_flat.v && \
	iverilog -g2012 -DFUNCTIONAL -o $(1)/xreset.vvp -s xreset_tb \
		$(2)/fec_pkg.sv $(1)/fec_top_flat.v $(XRESET_SOURCES) > $(1)/iverilog.log 2>&1 && \
	timeout 60 vvp -n $(1)/xreset.vvp > $(1)/xreset.log 2>&1

XRESET_RTL ?= rtl
xreset:
	@$(call xreset_run,$(CHECKS)/xreset,$(XRESET_RTL)) || \
		{ tail -n 20 $(CHECKS)/xreset/*.log; echo "XRESET FAIL: the simulation did not run"; exit 1; }
	@grep -v 'finish called' $(CHECKS)/xreset/xreset.log
	@grep -q '^XRESET PASS$$' $(CHECKS)/xreset/xreset.log

# Each planted fault is a patch on a copy of the RTL, with the signal that
# the check must report unknown
XRESET_BAD := tests/cases/xreset_bad
XRESET_FAULTS := axil_rvalid:s_axil_rvalid sym_in_locked:u_core.chan_locked
xreset-bad:
	@for fault in $(XRESET_FAULTS); do \
		name=$${fault%%:*}; signal=$${fault#*:}; dir=$(CHECKS)/xreset_bad/$$name; \
		rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/rtl && \
		patch -s -p1 -d $$dir < $(XRESET_BAD)/$$name.patch || exit 1; \
		$(call xreset_run,$$dir/sim,$$dir/rtl) || { echo "$$name: the simulation did not run"; exit 1; }; \
		echo "$$name:"; grep '^XRESET' $$dir/sim/xreset.log; \
		if grep -q '^XRESET PASS$$' $$dir/sim/xreset.log; then echo "$$name: passed a planted fault"; exit 1; fi; \
		grep -q "^XRESET FAIL $$signal unknown" $$dir/sim/xreset.log || { echo "$$name: $$signal not caught"; exit 1; }; \
	done; echo "xreset failed every planted case on its planted fault"

# Static IR drop of each rail summed over the partition and the top, read from
# the two levels' sign-off runs
IR_CORE ?= build/signoff/$(CORE_SIGNOFF)
IR_TOP ?= build/signoff/$(TOP_SIGNOFF)
ir-sum:
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/ir_sum.py $(IR_CORE) $(IR_TOP) | tee $(CHECKS)/ir_sum.log

# Hand-written reports: the passing pair must pass, and the failing pair, a
# missing report and a rail that signoff could not analyse must each fail
# for their own reason. ir_expect(case, core, top, exit status, log line)
IR_CASES := tests/cases/ir_sum
ir_expect = $(PYTHON) scripts/ir_sum.py $(2) $(3) > $(CHECKS)/ir_sum_bad/$(1).log; status=$$?; \
	echo "$(1): $$(grep '^IR SUM' $(CHECKS)/ir_sum_bad/$(1).log)"; \
	if [ $$status -ne $(4) ]; then echo "$(1): exit status $$status, expected $(4)"; exit 1; fi; \
	grep -q '$(5)' $(CHECKS)/ir_sum_bad/$(1).log || { echo "$(1): no line '$(5)'"; exit 1; }

ir-sum-bad:
	@mkdir -p $(CHECKS)/ir_sum_bad
	@$(call ir_expect,pass,$(IR_CASES)/pass/fec_core,$(IR_CASES)/pass/fec_top,0,^IR SUM PASS)
	@$(call ir_expect,fail,$(IR_CASES)/fail/fec_core,$(IR_CASES)/fail/fec_top,1,^IR SUM FAIL: VDD_SW over)
	@$(call ir_expect,missing,$(IR_CASES)/missing/fec_core,$(IR_CASES)/missing/fec_top,2,missing input .*missing/fec_top/report.json)
	@$(call ir_expect,error,$(IR_CASES)/pass/fec_core,$(IR_CASES)/error/fec_top,2,drop/VSS is error)
	@echo "ir_sum.py failed every bad case for its planted fault"

# Supply taps in each sign-off configuration against the flow's record of
# them, written at each level's floorplan. power-sources copies the records in.
POWER_LEVELS := fec_core fec_top
.PHONY: power-sources check-power-sources check-power-sources-bad
power-sources:
	@for level in $(POWER_LEVELS); do \
		$(PYTHON) scripts/power_sources.py signoff/$$level.toml build/flow/$$level/power_sources.toml --write || exit 1; \
	done

# on the configurations signed off (CORE_SIGNOFF, TOP_SIGNOFF)
check-power-sources:
	@status=0; for pair in fec_core:$(CORE_SIGNOFF) fec_top:$(TOP_SIGNOFF); do \
		level=$${pair%%:*}; config=$${pair#*:}; \
		$(PYTHON) scripts/power_sources.py signoff/$$config.toml build/flow/$$level/power_sources.toml || status=1; \
	done; exit $$status

# A configuration with one tap moved and one missing must fail on both
POWER_CASES := tests/cases/power_sources
check-power-sources-bad:
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/power_sources.py $(POWER_CASES)/stale.toml $(POWER_CASES)/record.toml > $(CHECKS)/power_sources_bad.log; \
	status=$$?; cat $(CHECKS)/power_sources_bad.log; \
	if [ $$status -eq 0 ]; then echo "power_sources.py passed stale sources"; exit 1; fi; \
	grep -q "recorded only: TopMetal1 200.00 1.00" $(CHECKS)/power_sources_bad.log && \
	grep -q "recorded only: TopMetal1 245.00 1.00" $(CHECKS)/power_sources_bad.log || { echo "not caught: a moved or missing tap"; exit 1; }
	@echo "power_sources.py failed the stale sources on each planted fault"
