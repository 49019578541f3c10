# The bench's bad-case twin. Each case of tests/cases/bench_mutant/cases is a
# mutant of the RTL as a patch: it is applied to a copy of rtl/ under
# build/scratch/bench_mutant/NAME, the bench is built on that copy as
# tb/README.rst says, and the run is made. The target fails unless every run
# fails, and for the reason that its case names.

BENCH_MUTANT_DIR := build/scratch/bench_mutant
BENCH_MUTANT_CASES := tests/cases/bench_mutant
BENCH_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_SRAM := $(foreach macro,2P_512x32 1P_512x64 1P_512x32,$(BENCH_SRAM_DIR)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
	$(BENCH_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(BENCH_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_TB := tb/bench_pkg.sv tb/atsc_tx_pkg.sv tb/engine_ref_pkg.sv tb/vdd_sw_board.sv \
	tb/axis_sink.sv tb/axil_master.sv tb/fec_tb.sv

# bench_build(RTL folder, object folder)
bench_build = verilator --binary --timing -j $(NUM_CORES) --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL \
	--top-module fec_tb --Mdir $(2) $(1)/fec_pkg.sv $$(ls $(1)/*.sv | grep -v '/fec_pkg.sv$$') \
	$(BENCH_SRAM) $(sort $(wildcard tb/models/*.v)) $(BENCH_TB)

.PHONY: bench-mutant
bench-mutant:
	@grep -v '^#' $(BENCH_MUTANT_CASES)/cases | while IFS='|' read -r name args says; do \
		name=$$(echo $$name); args=$$(echo $$args); says=$$(echo $$says); \
		dir=$(BENCH_MUTANT_DIR)/$$name; \
		rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/rtl && \
		patch -s -p1 -d $$dir < $(BENCH_MUTANT_CASES)/$$name.patch || exit 1; \
		$(call bench_build,$$dir/rtl,$$dir/obj) > $$dir/build.log 2>&1 || \
			{ tail -n 20 $$dir/build.log; echo "$$name: the bench did not build"; exit 1; }; \
		timeout 900 $$dir/obj/Vfec_tb $$args +period_ns=8.695 > $$dir/run.log 2>&1 < /dev/null; \
		echo "$$name ($$args):"; grep -E '^(BENCH|relock)' $$dir/run.log; \
		if grep -q '^BENCH PASS' $$dir/run.log; then echo "$$name: the bench passed a planted mutant"; exit 1; fi; \
		grep -qF "$$says" $$dir/run.log || { echo "$$name: not caught for its reason ($$says)"; exit 1; }; \
	done && echo "the bench failed every planted mutant for its reason"
