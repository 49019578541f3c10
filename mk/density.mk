# The kit's density rules on each level's final GDS, each in a sign-off run
# of its own (signoff/*_density.toml); TM2.c stands in signoff/pending

DENSITY_CORES ?= 3

.PHONY: density-core density-top
density-core density-top: density-%:
	mkdir -p $(SIGNOFF_RUNS)
	signoff run signoff/fec_$*_density.toml --only drc -j $(DENSITY_CORES) --out $(SIGNOFF_RUNS)/fec_$*.density \
		-D variant=$(if $(filter core,$*),$(CORE_VARIANT),$(TOP_VARIANT)) $(if $(filter top,$*),-D core_variant=$(CORE_VARIANT)) \
		2>&1 | tee $(SIGNOFF_RUNS)/fec_$*.density.log
