# fec_core: the kit's density rules on the final GDS, in a run of their own
# (make density-core). TopMetal2's global density (TM2.c) can only be met by
# the chip's grid and fill (specification, Metal fill), so that rule stands
# in signoff/pending, and the main configuration leaves density out. The
# extra rules run in the main configuration.

include = "signoff/fec_core.limits.toml"
design = "designs/fec_core.json"
patience = 3

[vars]
variant = "eco"

[files]
synth = "build/flow/fec_core/results/ihp-sg13g2/fec_core/base/1_2_yosys.v"
odb = "build/flow/fec_core/results/ihp-sg13g2/fec_core/$variant/6_final.odb"
gds = "build/flow/fec_core/results/ihp-sg13g2/fec_core/$variant/6_fill.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_core.func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
density = true
extra_rules = false
