# Hand-off views of the top from its final database, their read-back, and
# the read-back's failing twin

VIEWS_DIR := build/views/fec_top
VIEWS_WORK := build/scratch/views
VIEWS_THREADS := 2
VIEWS_RESULTS := $(top_final)
VIEWS_SIGNOFF := build/signoff/$(TOP_SIGNOFF)
VIEWS_TAPS := $(BUILD)/fec_top/power_sources.toml
VIEWS_KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_TECH_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef
VIEWS_CORNERS := slow fast typ
VIEWS_MODES := func shift standby
views_pvt_slow := slow_1p08V_125C
views_pvt_fast := fast_1p32V_m40C
views_pvt_typ := typ_1p20V_25C
views_pvt = $(views_pvt_$(1))
views_libs = $(VIEWS_KIT_LIB)/sg13g2_stdcell_$(2).lib $(core_final)/fec_core_$(1).lib

.PHONY: views views-check views-bad

# views
views:
	@rm -rf $(VIEWS_DIR) $(VIEWS_WORK)/write && mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/write
	cp $(VIEWS_RESULTS)/6_fill.gds $(VIEWS_DIR)/fec_top.gds
	cp upf/fec_top.upf $(VIEWS_DIR)/fec_top.upf
	cp $(VIEWS_TAPS) $(VIEWS_DIR)/fec_top.taps.toml
	$(foreach corner,$(VIEWS_CORNERS),cp $(VIEWS_SIGNOFF)/parasitics/$(call views_pvt,$(corner)).spef $(VIEWS_DIR)/fec_top_$(corner).spef && ) true
	VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) \
		openroad -exit -no_init -threads $(VIEWS_THREADS) scripts/views_layout.tcl > $(VIEWS_WORK)/write/layout.log 2>&1
	@# The models are written without the driving cell on clk and aclk, which
	@# write_timing_model would count into every arc
	sed -E '/^set_driving_cell .*\[get_ports \{a?clk\}\]$$/d' $(VIEWS_RESULTS)/6_final.sdc > $(VIEWS_WORK)/write/model.sdc
	$(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBERTY="$(call views_libs,$(corner),$(call views_pvt,$(corner)))" VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb \
		VIEWS_SDC=$(VIEWS_WORK)/write/model.sdc VIEWS_SPEF=$(VIEWS_DIR)/fec_top_$(corner).spef \
		VIEWS_LIBRARY=fec_top_$(corner) VIEWS_OUT=$(VIEWS_DIR)/fec_top_$(corner).lib \
		openroad -exit -no_init -threads $(VIEWS_THREADS) scripts/views_timing.tcl > $(VIEWS_WORK)/write/timing_$(corner).log 2>&1 && ) true
	$(foreach mode,$(VIEWS_MODES),VIEWS_CORNERS="$(VIEWS_CORNERS)" \
		$(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBERTY_$(corner)="$(call views_libs,$(corner),$(call views_pvt,$(corner)))" \
			VIEWS_SPEF_$(corner)=$(VIEWS_DIR)/fec_top_$(corner).spef) \
		VIEWS_NETLIST=$(VIEWS_DIR)/fec_top.v VIEWS_TOP=fec_top \
		VIEWS_CONSTRAINTS=constraints/fec_top.$(mode).sdc VIEWS_OUT=$(VIEWS_DIR)/fec_top.$(mode).sdc \
		sta -no_splash -exit -threads $(VIEWS_THREADS) scripts/views_sdc.tcl > $(VIEWS_WORK)/write/sdc_$(mode).log 2>&1 && ) true
	@ls -l $(VIEWS_DIR)

# Read-back, one verdict line a view and corner, and for each mode at each
# corner where sign-off timed it, its constraints and slack. A tool that
# stops early leaves fewer lines than expected, which fails as well.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)
VIEWS_CHECK_WORK ?= $(VIEWS_WORK)/check
VIEWS_TOLERANCE := 0.010
VIEWS_FILES := fec_top.gds fec_top.v fec_top.pwr.v fec_top.upf fec_top.lef $(foreach mode,$(VIEWS_MODES),fec_top.$(mode).sdc) \
	$(foreach corner,$(VIEWS_CORNERS),fec_top_$(corner).lib fec_top_$(corner).spef)
VIEWS_VERDICTS := 44

views-check:
	@rm -rf $(VIEWS_CHECK_WORK) && mkdir -p $(VIEWS_CHECK_WORK)
	@log=$(VIEWS_CHECK_WORK)/verdicts.txt; : > $$log; \
	for file in $(VIEWS_FILES); do \
		[ -s $(VIEWS_CHECK_DIR)/$$file ] || echo "FAIL  $$file: missing" | tee -a $$log; \
	done; \
	cmp -s upf/fec_top.upf $(VIEWS_CHECK_DIR)/fec_top.upf && echo "PASS  fec_top.upf: same as upf/fec_top.upf" | tee -a $$log || \
		echo "FAIL  fec_top.upf: differs from upf/fec_top.upf" | tee -a $$log; \
	$(FILL_PYTHON) scripts/views_check_gds.py $(VIEWS_CHECK_DIR)/fec_top.gds $(VIEWS_CHECK_DIR)/fec_top.lef --top fec_top \
		> $(VIEWS_CHECK_WORK)/gds.log 2>&1 || echo "tool: views_check_gds.py exit $$?" >> $(VIEWS_CHECK_WORK)/gds.log; \
	VIEWS_TOP=fec_top VIEWS_NETLIST=$(VIEWS_CHECK_DIR)/fec_top.v VIEWS_WRAPPER=$(VIEWS_CHECK_WORK)/wrapper.v \
		VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_CHECK_DIR)/fec_top.lef VIEWS_TAPS=$(VIEWS_CHECK_DIR)/fec_top.taps.toml \
		VIEWS_LIBERTY="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/fec_top_$(corner).lib)" \
		openroad -exit -no_init -threads $(VIEWS_THREADS) scripts/views_check_abstract.tcl > $(VIEWS_CHECK_WORK)/abstract.log 2>&1 || \
		echo "tool: views_check_abstract.tcl exit $$?" >> $(VIEWS_CHECK_WORK)/abstract.log; \
	$(PYTHON) scripts/views_check_models.py $(foreach corner,slow typ fast,$(VIEWS_CHECK_DIR)/fec_top_$(corner).lib) \
		> $(VIEWS_CHECK_WORK)/models.log 2>&1 || echo "tool: views_check_models.py exit $$?" >> $(VIEWS_CHECK_WORK)/models.log; \
	VIEWS_TOP=fec_top VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_CELL_LEFS="$(PLATFORM_LEF)/sg13g2_stdcell.lef $(core_final)/fec_core.lef" \
		VIEWS_NETLIST=$(VIEWS_CHECK_DIR)/fec_top.pwr.v VIEWS_UPF=$(VIEWS_CHECK_DIR)/fec_top.upf VIEWS_WORK=$(VIEWS_CHECK_WORK) \
		timeout 600 openroad -exit -no_init -threads $(VIEWS_THREADS) scripts/views_check_power.tcl > $(VIEWS_CHECK_WORK)/power.log 2>&1 || \
		echo "tool: views_check_power.tcl exit $$?" >> $(VIEWS_CHECK_WORK)/power.log; \
	$(PYTHON) scripts/views_figures.py $(VIEWS_SIGNOFF)/report.json $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(call views_pvt,$(corner))) \
		> $(VIEWS_CHECK_WORK)/figures.txt 2> $(VIEWS_CHECK_WORK)/figures.log || \
		echo "FAIL  sign-off's figures: unread from $(VIEWS_SIGNOFF)/report.json, see $(VIEWS_CHECK_WORK)/figures.log" | tee -a $$log; \
	while read -r mode corner pvt setup hold; do \
		VIEWS_TOP=fec_top VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_LIBERTY="$(call views_libs,$$corner,$$pvt)" \
			VIEWS_PARASITICS=$$([ $$mode = $(firstword $(VIEWS_MODES)) ] && echo 1 || echo 0) \
			VIEWS_NETLIST=$(VIEWS_CHECK_DIR)/fec_top.v VIEWS_SPEF=$(VIEWS_CHECK_DIR)/fec_top_$$corner.spef \
			VIEWS_SDC=$(VIEWS_CHECK_DIR)/fec_top.$$mode.sdc VIEWS_SOURCE=constraints/fec_top.$$mode.sdc \
			VIEWS_SIGNOFF_SETUP=$$setup VIEWS_SIGNOFF_HOLD=$$hold VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) \
			timeout 600 sta -no_splash -exit -threads $(VIEWS_THREADS) scripts/views_check_timing.tcl \
			< /dev/null > $(VIEWS_CHECK_WORK)/timing_$${mode}_$$corner.log 2>&1 || \
			echo "tool: views_check_timing.tcl exit $$?" >> $(VIEWS_CHECK_WORK)/timing_$${mode}_$$corner.log; \
	done < $(VIEWS_CHECK_WORK)/figures.txt; \
	for tool in gds abstract models power $$(cd $(VIEWS_CHECK_WORK) && ls timing_*.log 2>/dev/null | sed 's/\.log$$//'); do \
		grep -E '^(PASS|FAIL)  ' $(VIEWS_CHECK_WORK)/$$tool.log | tee -a $$log; \
		if grep -q '^tool: ' $(VIEWS_CHECK_WORK)/$$tool.log && ! grep -q '^FAIL  ' $(VIEWS_CHECK_WORK)/$$tool.log; then \
			echo "FAIL  $$tool: $$(grep '^tool: ' $(VIEWS_CHECK_WORK)/$$tool.log) without a verdict, see $(VIEWS_CHECK_WORK)/$$tool.log" | tee -a $$log; \
		fi; \
	done; \
	passed=$$(grep -c '^PASS  ' $$log); \
	if grep -q '^FAIL  ' $$log || [ $$passed -ne $(VIEWS_VERDICTS) ]; then \
		echo "VIEWS CHECK FAIL: $$passed of $(VIEWS_VERDICTS) verdicts passed in $(VIEWS_CHECK_DIR)"; exit 1; fi; \
	echo "VIEWS CHECK PASS: $$passed of $(VIEWS_VERDICTS) verdicts passed in $(VIEWS_CHECK_DIR)"

# Each case of tests/cases/views_bad/cases breaks one view in a copy of the
# views (by a sed script, a copy of another view, or its removal), and
# views-check must fail on it with the line that the case names
VIEWS_BAD := tests/cases/views_bad
views-bad:
	@grep -v '^#' $(VIEWS_BAD)/cases | while IFS='|' read -r name view script says; do \
		name=$$(echo $$name); view=$$(echo $$view); \
		script=$$(echo "$$script" | sed 's/^ *//; s/ *$$//'); says=$$(echo "$$says" | sed 's/^ *//; s/ *$$//'); \
		dir=$(VIEWS_WORK)/bad/$$name; \
		rm -rf $$dir && mkdir -p $$dir/views && \
		for file in $(CURDIR)/$(VIEWS_DIR)/*; do ln -s $$file $$dir/views/; done && rm $$dir/views/$$view || exit 1; \
		case "$$script" in \
			remove) ;; \
			copy\ *) cp $(VIEWS_DIR)/$${script#copy } $$dir/views/$$view || exit 1 ;; \
			*) sed "$$script" $(VIEWS_DIR)/$$view > $$dir/views/$$view || exit 1 ;; \
		esac; \
		$(MAKE) --no-print-directory views-check VIEWS_CHECK_DIR=$$dir/views VIEWS_CHECK_WORK=$$dir/check > $$dir/check.log 2>&1; \
		status=$$?; echo "$$name: $$(grep "^VIEWS CHECK" $$dir/check.log)"; grep "^FAIL  " $$dir/check.log | sed "s/^/    /"; \
		if [ $$status -eq 0 ]; then echo "views-bad: views-check passed the planted case $$name"; exit 1; fi; \
		grep -qF "$$says" $$dir/check.log || { echo "views-bad: $$name not caught for its reason ($$says)"; exit 1; }; \
	done && echo "views-check failed every planted case for its reason"
