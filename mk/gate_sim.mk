# Gate-level simulations of the final netlists in Icarus: scan shift, standby
# power cycle and memory BIST, each with a twin that must fail on the planted
# faults of its case in tests/cases. A netlist may also be given as an .odb,
# from which the script writes Verilog into its own folder.

GATE_DIR := build/gate_sim
GATE_CORE_NETLIST ?= $(core_final)/6_final.v
GATE_TOP_NETLIST ?= $(top_final)/6_final.v

.PHONY: gate-sim gate-scan gate-scan-bad gate-standby gate-standby-bad gate-bist gate-bist-bad

# gate_run(check, folder, extra options)
gate_run = mkdir -p $(GATE_DIR) && \
	$(PYTHON) scripts/gate_sim.py $(1) --core $(GATE_CORE_NETLIST) --top $(GATE_TOP_NETLIST) \
		--out $(GATE_DIR)/$(2) $(3) 2>&1 | tee $(GATE_DIR)/$(2).log

gate-sim: gate-scan gate-standby gate-bist

gate-scan:
	@$(call gate_run,scan,scan,)

gate-scan-bad:
	@$(call gate_run,scan,scan_bad,--faults tests/cases/gate_scan_bad/faults.json)

gate-standby:
	@$(call gate_run,standby,standby,)

gate-standby-bad:
	@$(call gate_run,standby,standby_bad,--faults tests/cases/gate_standby_bad/faults.json)

gate-bist:
	@$(call gate_run,bist,bist,)

gate-bist-bad:
	@$(call gate_run,bist,bist_bad,--faults tests/cases/gate_bist_bad/faults.json)
