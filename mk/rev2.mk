# Revision 2 (release 1.3): the transport error indicator and the revision ID
# as a metal-only change on release 1.2's layouts (specification, Revision 2
# as a metal-only change). The patches in eco/rev2 are applied to a copy of
# rtl/, tb/ and model/, which the revision's synthesis, benches and sign-off
# configurations read.

REV2_DIR := build/eco/rev2
REV2_TREE := $(REV2_DIR)/tree
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))
REV2_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.py)

.PHONY: rev2-tree

rev2-tree: $(REV2_TREE)/applied.txt

$(REV2_TREE)/applied.txt: $(REV2_PATCHES) $(REV2_SOURCES)
	rm -rf $(REV2_TREE) && mkdir -p $(REV2_TREE)
	cp -r rtl tb model $(REV2_TREE)/
	for patch in $(REV2_PATCHES); do \
		patch -s -p1 -d $(REV2_TREE) < $$patch || exit 1; \
		echo "$$patch $$(sha1sum < $$patch | cut -c 1-12)" >> $@.part; \
	done
	mv $@.part $@

# Synthesis of the patched RTL for both levels' equivalence checks, each in
# a variant of its own
REV2_RTL = $(abspath $(REV2_TREE))/rtl/fec_pkg.sv \
	$(filter-out %/fec_pkg.sv,$(sort $(wildcard $(abspath $(REV2_TREE))/rtl/*.sv)))
REV2_CORE := $(BUILD)/fec_core/results/ihp-sg13g2/fec_core/rev2
REV2_TOP := $(BUILD)/fec_top/results/ihp-sg13g2/fec_top/rev2

.PHONY: rev2-synth core-rev2 top-rev2 rev2-build

rev2-synth: rev2-tree
	$(call orfs,fec_core,FLOW_VARIANT=rev2_synth synth VERILOG_FILES="$(REV2_RTL)")
	$(call orfs,fec_top,FLOW_VARIANT=rev2_synth \
		$(CURDIR)/$(BUILD)/fec_top/results/ihp-sg13g2/fec_top/rev2_synth/1_2_yosys.v VERILOG_FILES="$(REV2_RTL)")

# The metal-only change on release 1.2's final layout of a level, then the
# flow's final report and GDS on it as variant rev2 (a level, its plan, the
# start database, extra ORFS settings)
rev2_eco = mkdir -p $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/rev2 $(BUILD)/$(1)/reports/ihp-sg13g2/$(1)/rev2 && \
	start=$$(date +%s) && \
	ECO_START=$(3) ECO_PLAN=eco/rev2/$(2) ECO_OUT=$(BUILD)/$(1)/results/ihp-sg13g2/$(1)/rev2/6_1_fill.odb \
		ECO_REPORTS=$(BUILD)/$(1)/reports/ihp-sg13g2/$(1)/rev2 \
		openroad -python -exit -threads $(NUM_CORES) flow/lib/metal_eco.py 2>&1 | tee $(BUILD)/$(1)/metal_eco.log && \
	cp $(dir $(3))6_final.sdc $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/rev2/6_1_fill.sdc && \
	$(call orfs,$(1),FLOW_VARIANT=rev2 do-6_report do-gds $(4)) && \
	cp $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/rev2/6_1_fill.sdc $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/rev2/6_final.sdc && \
	echo "$(1) rev2: metal-only change and final report in $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1)/metal_eco_time.txt

core-rev2:
	@$(call rev2_eco,fec_core,fec_core.eco,$(BUILD)/fec_core/results/ihp-sg13g2/fec_core/eco/6_final.odb,)
	$(MAKE) --no-print-directory core-fill CORE_VARIANT=rev2
	$(MAKE) --no-print-directory core-abstract CORE_VARIANT=rev2

top-rev2:
	@$(call rev2_eco,fec_top,fec_top.eco,$(BUILD)/fec_top/results/ihp-sg13g2/fec_top/base/6_final.odb,CORE_RESULTS=$(CURDIR)/$(REV2_CORE))
	$(MAKE) --no-print-directory top-fill TOP_FILL_IN=$(REV2_TOP)/6_final.gds TOP_FILL_OUT=$(REV2_TOP)/6_fill.gds

rev2-build: rev2-synth
	$(MAKE) --no-print-directory core-rev2
	$(MAKE) --no-print-directory top-rev2

# Release 1.2 against revision 2: each level's filled GDS compared layer by
# layer, and the change summaries of the ECO stages
.PHONY: rev2-compare
rev2-compare:
	@[ -n "$(PYTHON_EXE)" ] || { echo "rev2-compare: PYTHON_EXE is not set (a Python with the klayout module)"; exit 1; }
	@mkdir -p $(REV2_DIR)
	$(PYTHON_EXE) scripts/gds_compare.py $(BUILD)/fec_core/results/ihp-sg13g2/fec_core/eco/6_fill.gds $(REV2_CORE)/6_fill.gds \
		| tee $(REV2_DIR)/fec_core_gds.txt
	$(PYTHON_EXE) scripts/gds_compare.py $(BUILD)/fec_top/results/ihp-sg13g2/fec_top/base/6_fill.gds $(REV2_TOP)/6_fill.gds \
		| tee $(REV2_DIR)/fec_top_gds.txt
	cat $(BUILD)/fec_core/reports/ihp-sg13g2/fec_core/rev2/eco_summary.txt $(BUILD)/fec_top/reports/ihp-sg13g2/fec_top/rev2/eco_summary.txt
	cat $(BUILD)/fec_core/metal_eco_time.txt $(BUILD)/fec_top/metal_eco_time.txt

# The revised design's bench and the patched model, in CI
.PHONY: rev2-model-test bench-rev2-top bench-rev2-core
rev2-model-test: rev2-tree
	cd $(REV2_TREE) && $(PYTHON) -m pytest model -q

bench-rev2-top bench-rev2-core: bench-rev2-%: rev2-tree
	signoff run signoff/fec_$*_rev2.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUNS)/fec_$*_rev2.bench
