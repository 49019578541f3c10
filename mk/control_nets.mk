# Control nets of both levels on sign-off's extraction at the slow corner:
# buffers in series, delay cells and slew for each driver of more than eight
# reset, set or scan-enable pins (specification, Clock balance), and the
# resets' recovery and removal slack at every corner

CONTROL_DIR := build/checks/control_nets
CONTROL_KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CONTROL_SRAM_LIBS := $(foreach macro,1P_512x64 1P_512x32 2P_512x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
control_run = CONTROL_ODB=$(2) CONTROL_LIBERTY="$(3)" CONTROL_SPEF=build/signoff/$(call signoff_name,$(1))/parasitics/slow_1p08V_125C.spef \
	CONTROL_OUT=$(CONTROL_DIR)/$(1).rpt openroad -exit -no_init scripts/control_nets.tcl > $(CONTROL_DIR)/$(1).log 2>&1

reset_corners := slow:slow_1p08V_125C:slow_1p08V_125C fast:fast_1p32V_m40C:fast_1p32V_m55C typ:typ_1p20V_25C:typ_1p20V_25C
reset_run = rm -f $(CONTROL_DIR)/$(1)_reset.rpt; for entry in $(reset_corners); do \
	IFS=: read corner kit sram <<< "$$entry"; \
	RESET_ODB=$(2) RESET_SDC=constraints/$(1).func.sdc RESET_CORNER=$$corner RESET_SPEF=build/signoff/$(call signoff_name,$(1))/parasitics/$$kit.spef \
	RESET_LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$kit.lib $(if $(filter fec_core,$(1)),$(foreach \
		macro,1P_512x64 1P_512x32 2P_512x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_$$sram.lib),$(core_final)/fec_core_$$corner.lib)" \
	RESET_OUT=$(CONTROL_DIR)/$(1)_reset.rpt openroad -exit -no_init scripts/reset_slack.tcl >> $(CONTROL_DIR)/$(1)_reset.log 2>&1 || exit 1; done

.PHONY: control-nets
control-nets:
	@mkdir -p $(CONTROL_DIR)
	@status=0; \
	$(call control_run,fec_core,$(core_final)/6_final.odb,$(CONTROL_KIT_LIB) $(CONTROL_SRAM_LIBS)) || status=1; \
	$(call control_run,fec_top,$(top_final)/6_final.odb,$(CONTROL_KIT_LIB) $(core_final)/fec_core_slow.lib) || status=1; \
	rm -f $(CONTROL_DIR)/*_reset.log; \
	( $(call reset_run,fec_core,$(core_final)/6_final.odb) ) || status=1; \
	( $(call reset_run,fec_top,$(top_final)/6_final.odb) ) || status=1; \
	for level in fec_core fec_top; do echo "$$level:"; tail -n 1 $(CONTROL_DIR)/$$level.log; cat $(CONTROL_DIR)/$$level.rpt; \
		grep '^reset slack' $(CONTROL_DIR)/$${level}_reset.log; cat $(CONTROL_DIR)/$${level}_reset.rpt; done; \
	exit $$status
