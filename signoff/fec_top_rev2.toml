# fec_top, revision 2: release 1.2's top with the metal-only change of
# eco/rev2 (specification, Revision 2 as a metal-only change)

include = "signoff/fec_top.limits.toml"
design = "designs/fec_top_rev2.json"

# The chip divides aclk from clk with rising edges aligned
related_clocks = [["aclk", "clk"]]

[files]
synth = "build/flow/fec_top/results/ihp-sg13g2/fec_top/rev2_synth/1_2_yosys.v"
odb = "build/flow/fec_top/results/ihp-sg13g2/fec_top/rev2/6_final.odb"
gds = "build/flow/fec_top/results/ihp-sg13g2/fec_top/rev2/6_fill.gds"

# Revision 2 is a metal-only change on release 1.2's final layout
# (specification, Revision 2 as a metal-only change). The frozen table names
# what stays: the base layers, pins and outline, and the wiring, vias and fill
# above Metal5. Metal2 to Metal5 and Via1 to Via4 carry the new wiring of
# eco/rev2/fec_top.eco. Metal1 is left out because it changes in the bottom
# enclosures of the Via1 cuts that land on the pins which the plan connects
# or cuts, and nowhere else.
[frozen]
start = "build/flow/fec_top/results/ihp-sg13g2/fec_top/base/6_final.odb"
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

# the 17 nets that the plan cuts, extends, makes or moves
[[goal]]
figure = "nets_rerouted"
max = 17

# modes
[[mode]]
name = "func"
sdc = ["constraints/fec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_top.shift.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/fec_top.standby.sdc"]

# Ports in the modes that the locked limits leave open. The functional
# budgets stand in scan shift and standby too. Scan ports get 1 ns a side
# outside shift and 10 ns from the tester in it, and the board's supply
# request and the interrupt get 1 ns.
[[timing.port]]
name = "sym_*"
modes = ["shift", "standby"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["shift", "standby"]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift", "standby"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "standby"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "irq"
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pwr_switch_en"
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

# clocks, resets, rail-good and test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# the partition, from its own run
[[macro]]
name = "fec_core"
lef = "build/flow/fec_core/results/ihp-sg13g2/fec_core/rev2/fec_core.lef"
gds = "build/flow/fec_core/results/ihp-sg13g2/fec_core/rev2/6_fill.gds"
lib = { slow = "build/flow/fec_core/results/ihp-sg13g2/fec_core/rev2/fec_core_slow.lib", fast = "build/flow/fec_core/results/ihp-sg13g2/fec_core/rev2/fec_core_fast.lib", typical = "build/flow/fec_core/results/ihp-sg13g2/fec_core/rev2/fec_core_typ.lib" }
report = "build/signoff/fec_core_rev2/report.json"

# SRAMs inside the partition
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
reason = "the strip's clk and aclk chains (bits 8 and 9) are stitched by location after the first global placement; the RTL ties those scan_out bits low"

# Both resets are asserted asynchronously and released through their own
# two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.u_sync.meta_q", "u_rst_clk.u_sync.q"]
reason = "rst_n reaches only the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_rst_aclk.u_sync.meta_q", "u_rst_aclk.u_sync.q"]
reason = "aresetn reaches only the aclk reset synchronizer"

# Status bits of the fourth channel and of the two macros that three channels
# leave out are tied low inside the partition, so its views have no arc for them
[[crossing]]
scheme = "static"
from = ["u_core.chan_locked[3]", "u_core.bist_fail[9]", "u_core.bist_fail[10]"]
reason = "constant outputs of the partition with NUM_CHANNELS = 3"

# AXI4-Lite fields that the register map leaves out
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "only aligned word accesses are decoded, and no writable field lies above bit 5, so the low address bits, the upper data bits and their strobes are not read"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every response is OKAY, as the interface states"

# rail-good is the specification's asynchronous input
[[crossing]]
scheme = "synchroniser"
from = ["pwr_rail_good"]
reason = "an outside pin, the board's report of VDD_SW"

# The kit's density rules are left to the chip (specification, Metal fill):
# TopMetal2's global density cannot be met by a block that draws none. The
# fill step's own check judges Activ and Metal1 to Metal5.
[decks]
density = false

# Taps: VDD four times within the strip, VDD_SW and VSS three times each on
# the south edge and three times on the north edge, where the partition's
# straps continue to the die's edge, as the flow records them
# (build/flow/fec_top/power_sources.toml)
[power]
mode = "func"
sources.VDD = [["TopMetal1", 377.66, 83.16], ["TopMetal1", 1097.66, 83.16], ["TopMetal1", 1817.66, 83.16], ["TopMetal1", 2537.66, 83.16]]
sources.VDD_SW = [["TopMetal1", 535.16, 1.00], ["TopMetal1", 1435.16, 1.00], ["TopMetal1", 2425.16, 1.00], ["TopMetal1", 535.16, 1473.20], ["TopMetal1", 1435.16, 1473.20], ["TopMetal1", 2425.16, 1473.20]]
sources.VSS = [["TopMetal1", 490.16, 1.00], ["TopMetal1", 1480.16, 1.00], ["TopMetal1", 2470.16, 1.00], ["TopMetal1", 490.16, 1473.20], ["TopMetal1", 1480.16, 1473.20], ["TopMetal1", 2470.16, 1473.20]]

# A whole field after a mid-field relock: the only run that reaches a field
# boundary falling inside a byte batch. It takes about 10 s, so it stands
# beside the main runs, whose budget is 40 s together.
[[extra_bench]]
top = "fec_tb"
files = ["build/eco/rev2/tree/tb/bench_pkg.sv", "build/eco/rev2/tree/tb/atsc_tx_pkg.sv", "build/eco/rev2/tree/tb/engine_ref_pkg.sv", "build/eco/rev2/tree/tb/vdd_sw_board.sv", "build/eco/rev2/tree/tb/axis_sink.sv", "build/eco/rev2/tree/tb/axil_master.sv", "build/eco/rev2/tree/tb/fec_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=field"]
