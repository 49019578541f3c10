# fec_top: the kit's density rules on the final GDS, in a run of their own
# (make density-top), with the partition as a black box. TM2.c stands in
# signoff/pending, as for the partition.

include = "signoff/fec_top.limits.toml"
design = "design.json"

# variants of the top and of the partition (rev2 for revision 2)
[vars]
variant = "base"
core_variant = "eco"

[files]
synth = "build/flow/fec_top/results/ihp-sg13g2/fec_top/base/1_2_yosys.v"
odb = "build/flow/fec_top/results/ihp-sg13g2/fec_top/$variant/6_final.odb"
gds = "build/flow/fec_top/results/ihp-sg13g2/fec_top/$variant/6_fill.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_top.func.sdc"]

[[macro]]
name = "fec_core"
lef = "build/flow/fec_core/results/ihp-sg13g2/fec_core/$core_variant/fec_core.lef"
gds = "build/flow/fec_core/results/ihp-sg13g2/fec_core/$core_variant/6_fill.gds"
lib = { slow = "build/flow/fec_core/results/ihp-sg13g2/fec_core/$core_variant/fec_core_slow.lib", fast = "build/flow/fec_core/results/ihp-sg13g2/fec_core/$core_variant/fec_core_fast.lib", typical = "build/flow/fec_core/results/ihp-sg13g2/fec_core/$core_variant/fec_core_typ.lib" }

# SRAMs inside the partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
density = true
