# Hold delay cells of the final partition by the check that each one serves,
# on sign-off's extraction, for a release record
#
#   make delay-cells

DELAY_DIR := build/delay_cells
DELAY_THREADS := 4
DELAY_SPEF := build/signoff/$(CORE_SIGNOFF)/parasitics
DELAY_LAYOUTS := $(BUILD)/fec_core/results/ihp-sg13g2/fec_core
DELAY_STAGES := cts $(DELAY_LAYOUTS)/base/4_cts.odb eco_1 $(DELAY_LAYOUTS)/eco_1/6_final.odb \
	eco_2 $(DELAY_LAYOUTS)/eco_2/6_final.odb

.PHONY: delay-cells
delay-cells:
	@rm -rf $(DELAY_DIR) && mkdir -p $(DELAY_DIR)
	@for mode in func shift; do \
		DELAY_ODB=$(core_final)/6_final.odb DELAY_SPEF_DIR=$(DELAY_SPEF) DELAY_MODE=$$mode \
			DELAY_OUT=$(DELAY_DIR)/$$mode.tsv DELAY_STAGES="$(DELAY_STAGES)" \
			openroad -exit -no_init -no_splash -threads $(DELAY_THREADS) scripts/delay_cells.tcl \
			> $(DELAY_DIR)/$$mode.log 2>&1 || { tail -n 20 $(DELAY_DIR)/$$mode.log; echo "delay-cells: $$mode did not run"; exit 1; }; \
	done
	DELAY_TABLES="$(DELAY_DIR)/func.tsv $(DELAY_DIR)/shift.tsv" DELAY_REPORT=$(DELAY_DIR)/report.txt \
		tclsh scripts/delay_cells.tcl
	@cat $(DELAY_DIR)/report.txt
