# Density fill of each level's GDS, on the kit's fill datatypes
#
# The flow's own fill (density_fill with the platform's FILL_CONFIG) leaves
# Activ and Metal1 to Metal5 under the kit's minimum densities. These targets
# add fill in the level's top cell and then check the result. The top's GDS
# must already hold the filled partition: give TOP_FILL_PARTITION to take the
# partition's cells from its filled GDS as long as the top's merge reads the
# unfilled one.

FILL_PYTHON ?= $(PYTHON_EXE)
CORE_FILL_IN ?= $(core_final)/6_final.gds
CORE_FILL_OUT ?= $(core_final)/6_fill.gds
TOP_FILL_IN ?= $(top_final)/6_final.gds
TOP_FILL_OUT ?= $(top_final)/6_fill.gds
TOP_FILL_PARTITION ?=
FILL_THREADS ?= $(NUM_CORES)

.PHONY: core-fill top-fill fill-bad

# fill_run(input, output, extra arguments): fill, then check the output.
# On the partition the fill took 7 minutes and the check 8 (one thread); the
# kit's density deck on the result ('make density-probe') takes 23.
fill_run = [ -n "$(FILL_PYTHON)" ] || { echo "fill: PYTHON_EXE is not set (a Python with the klayout module)"; exit 1; }; \
	mkdir -p $(dir $(2)) && \
	nice $(FILL_PYTHON) scripts/fill_gds.py fill $(1) $(2:.gds=.part.gds) $(3) --threads $(FILL_THREADS) 2>&1 | tee $(2).log && \
	nice $(FILL_PYTHON) scripts/fill_gds.py check $(2:.gds=.part.gds) --threads $(FILL_THREADS) 2>&1 | tee -a $(2).log && \
	mv $(2:.gds=.part.gds) $(2)

core-fill:
	@$(call fill_run,$(CORE_FILL_IN),$(CORE_FILL_OUT))

top-fill:
	@$(call fill_run,$(TOP_FILL_IN),$(TOP_FILL_OUT),$(if $(TOP_FILL_PARTITION),--partition $(TOP_FILL_PARTITION)))

# The planted case (tests/cases/fill_bad/plant.py) lies under every density
# minimum and has one fill fault on each of seven layers: the check must fail
# on each of them, and on a file that is not there.
FILL_BAD := tests/cases/fill_bad
FILL_BAD_DIR := build/fill/bad
FILL_STDCELL_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
fill-bad:
	@[ -n "$(FILL_PYTHON)" ] || { echo "fill-bad: PYTHON_EXE is not set (a Python with the klayout module)"; exit 1; }
	@rm -rf $(FILL_BAD_DIR) && mkdir -p $(FILL_BAD_DIR)
	@$(FILL_PYTHON) $(FILL_BAD)/plant.py $(FILL_STDCELL_GDS) $(FILL_BAD_DIR)/planted.gds
	@$(FILL_PYTHON) scripts/fill_gds.py check $(FILL_BAD_DIR)/planted.gds > $(FILL_BAD_DIR)/report.txt; status=$$?; \
	cat $(FILL_BAD_DIR)/report.txt; \
	if [ $$status -ne 1 ]; then echo "fill-bad: exit $$status on the planted layout, expected 1"; exit 1; fi
	@while IFS='|' read -r case text; do \
		grep -qF "$$text" $(FILL_BAD_DIR)/report.txt || { echo "fill-bad: not caught: $$case"; exit 1; }; \
	done < $(FILL_BAD)/expected.txt
	@$(FILL_PYTHON) scripts/fill_gds.py check $(FILL_BAD_DIR)/missing.gds > $(FILL_BAD_DIR)/missing.txt; status=$$?; \
	cat $(FILL_BAD_DIR)/missing.txt; \
	if [ $$status -ne 2 ]; then echo "fill-bad: exit $$status on a missing layout, expected 2"; exit 1; fi
	@echo "fill-bad: the fill check caught every planted case"
