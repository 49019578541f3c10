# fec_core, revision 2: release 1.2's partition with the metal-only change of
# eco/rev2 (specification, Revision 2 as a metal-only change)

include = "signoff/fec_core.limits.toml"
design = "designs/fec_core_rev2.json"

# 48,000 placed cells and nine SRAMs: every tool gets three times its time-out
patience = 3

# The revised layout is variant rev2, made from release 1.2's final layout
# (variant eco)
[vars]
variant = "rev2"

[files]
synth = "build/flow/fec_core/results/ihp-sg13g2/fec_core/rev2_synth/1_2_yosys.v"
odb = "build/flow/fec_core/results/ihp-sg13g2/fec_core/$variant/6_final.odb"
gds = "build/flow/fec_core/results/ihp-sg13g2/fec_core/$variant/6_fill.gds"

# Revision 2 is a metal-only change on release 1.2's final layout
# (specification, Revision 2 as a metal-only change). The frozen table names
# what stays: the base layers, pins and outline, and the wiring, vias and fill
# above Metal5. Metal2 to Metal5 and Via1 to Via4 carry the new wiring of
# eco/rev2/fec_core.eco. Metal1 is left out because it changes in the bottom
# enclosures of the Via1 cuts that land on the pins which the plan connects
# or cuts, and nowhere else.
[frozen]
start = "build/flow/fec_core/results/ihp-sg13g2/fec_core/eco/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the revision reuses release 1.2's masks below Metal1, and its grid and fill above Metal5"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 27 nets that the plan cuts, extends or makes, and the metal fill that
# their wiring displaces, which the count takes as one more
[[goal]]
figure = "nets_rerouted"
max = 28

# modes
[[mode]]
name = "func"
sdc = ["constraints/fec_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_core.shift.sdc"]

# Port budgets against the mean clock arrival at the partition's registers,
# each the outside budget, if any, plus the top's share of the interface.
# The "*" entry holds control from the strip and status to it. The symbol
# ports are named one by one, because sym_enable is a control bit from the
# strip.
[[timing.port]]
name = "*"
against = "mean"
input_ns = [-0.2, 1.5]
output_ns = [-0.2, 1.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ts_*"
against = "mean"
input_ns = [-0.2, 1.5]
output_ns = [-0.2, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sym_valid"
against = "mean"
input_ns = [-0.2, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sym_soft*"
against = "mean"
input_ns = [-0.2, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sym_chan*"
against = "mean"
input_ns = [-0.2, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sym_seg_sync"
against = "mean"
input_ns = [-0.2, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sym_field_sync"
against = "mean"
input_ns = [-0.2, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dec_*"
against = "mean"
output_ns = [-0.2, 5.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
against = "mean"
input_ns = [-0.2, 2.0]
output_ns = [-0.2, 2.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
against = "mean"
input_ns = [-0.2, 11.0]
output_ns = [-0.2, 11.2]
driver = "sg13g2_buf_4"
load_ff = 10

# Port widths follow the four-channel plan with eleven macros
[[allow]]
what = "constant_output"
names = ["chan_locked[3]", "bist_fail[9]", "bist_fail[10]"]
reason = "with NUM_CHANNELS = 3 the fourth channel's lock bit and the FAIL bits of the two macros it would add are tied low"

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the 8 chains are stitched by location after the first global placement; the RTL ties scan_out low"

# The kit's density rules are left to the chip (specification, Metal fill):
# TopMetal2's global density cannot be met by a block that draws none. The
# fill step's own check judges Activ and Metal1 to Metal5.
[decks]
density = false
# The kit's extra rules run at every sign-off of the partition, though the
# release bars leave them out at this size
extra_rules = true

# Taps from the chip's grid, three each for VDD (VDD_SW at the top) and VSS
# on the north and south edges, as the flow records them on the straps
# (build/flow/fec_core/power_sources.toml; make power-sources copies them in,
# make check-power-sources compares)
[power]
mode = "func"
sources.VDD = [["TopMetal1", 525.08, 1296.88], ["TopMetal1", 525.08, 1.00], ["TopMetal1", 1425.08, 1296.88], ["TopMetal1", 1425.08, 1.00], ["TopMetal1", 2415.08, 1296.88], ["TopMetal1", 2415.08, 1.00]]
sources.VSS = [["TopMetal1", 480.08, 1296.88], ["TopMetal1", 480.08, 1.00], ["TopMetal1", 1470.08, 1296.88], ["TopMetal1", 1470.08, 1.00], ["TopMetal1", 2460.08, 1296.88], ["TopMetal1", 2460.08, 1.00]]

# A whole field after a mid-field relock: the only run that reaches a field
# boundary falling inside a byte batch. It takes about 10 s, so it stands
# beside the main runs, whose budget is 40 s together.
[[extra_bench]]
top = "fec_tb"
files = ["build/eco/rev2/tree/rtl/axil_regs.sv", "build/eco/rev2/tree/rtl/axis_out.sv", "build/eco/rev2/tree/rtl/clamp_hi.sv", "build/eco/rev2/tree/rtl/clamp_lo.sv", "build/eco/rev2/tree/rtl/fec_top.sv", "build/eco/rev2/tree/rtl/mbist_ctrl.sv", "build/eco/rev2/tree/rtl/pwr_seq.sv", "build/eco/rev2/tree/rtl/reset_sync.sv", "build/eco/rev2/tree/rtl/status_bank.sv", "build/eco/rev2/tree/tb/bench_pkg.sv", "build/eco/rev2/tree/tb/atsc_tx_pkg.sv", "build/eco/rev2/tree/tb/engine_ref_pkg.sv", "build/eco/rev2/tree/tb/vdd_sw_board.sv", "build/eco/rev2/tree/tb/axis_sink.sv", "build/eco/rev2/tree/tb/axil_master.sv", "build/eco/rev2/tree/tb/fec_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=field"]
