# fec_top, the always-on strip with the partition as a macro

export DESIGN_NAME = fec_top
export DESIGN_NICKNAME = fec_top
export PLATFORM = ihp-sg13g2

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../lib/common.mk

# The partition's views, from its own run after its ECO round. CORE_VIEWS may name a copy of its
# LEF and Liberty written elsewhere, while the partition's own run goes on.
CORE_RESULTS ?= $(PROJECT_ROOT)/build/flow/fec_core/results/ihp-sg13g2/fec_core/eco
export CORE_VIEWS ?= $(CORE_RESULTS)
export ADDITIONAL_LEFS = $(CORE_VIEWS)/fec_core.lef
# The SRAMs' typical views only let synthesis read the partition's wrappers,
# which stay inside the black box
export ADDITIONAL_TYP_LIBS = $(SRAM_TYP_LIBS)
export ADDITIONAL_SLOW_LIBS = $(CORE_VIEWS)/fec_core_slow.lib
export ADDITIONAL_FAST_LIBS = $(CORE_VIEWS)/fec_core_fast.lib
export ADDITIONAL_GDS = $(CORE_RESULTS)/6_fill.gds $(SRAM_GDS)

# synthesis: the partition is hardened, so its RTL is read as a black box
export VERILOG_FILES ?= $(RTL_FILES)
export SYNTH_BLACKBOXES = fec_core
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/synth_blackbox.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/fec_top.func.sdc
# the flow's timing frees scan_en alone and keeps test_mode at 0
export POST_SYNTH_TCL = $(LEVEL_DIR)/free_scan_enable.tcl

# floorplan
export DIE_AREA := $(shell tclsh $(OUTLINE) die_area fec_top)
export CORE_AREA := $(shell tclsh $(OUTLINE) core_area fec_top)
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
# The partition spans the core's width, so the macro placer's check of macro
# plus halo fails on it; the strip needs no halo, being below it by design
export MACRO_PLACE_HALO = 0 0
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/taps.tcl

# Place: the strip is the only placeable area. The boundary cells are fixed
# under the partition's pins before the chains are stitched, and port buffers
# are strong enough to drive the strip's long wires.
export PLACE_DENSITY = 0.40
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/boundary.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/port_buffers.tcl
export BUFFER_PORTS_ARGS = -buffer_cell sg13g2_buf_4

# Electrical repair with margins: sign-off's slow corner carries 12% more
# wire capacitance than the flow's, and a 1 mm net in u_pwr on a nand3_1 came
# out at 2.78 ns of slew against 2.51 without them
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree. The tree builder would balance the strip's clk registers to the
# partition's insertion delay from its Liberty but leave aclk's tree as it
# is, so it is told not to, and clock.tcl puts the same delay at the roots of
# both trees. CTS_ARGS replaces the flow's own arguments, so they are
# repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -no_insertion_delay
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl

# Hold repair at the tree and at global routing with 0.08 ns of margin, the
# 0.05 ns aim and room for routing: the top has no ECO stage on sign-off's
# extraction, and in run 022 the tree stage left u_regs/ar_word_q[1] at
# +0.052 ns on placement estimates, which sign-off read as +0.047 ns once
# routed. The AXI4-Lite inputs carry a minimum input delay of 0 ns.
export HOLD_SLACK_MARGIN = 0.08

# route: antenna diodes at the partition's edge, whose abstract has no
# antenna values, ahead of the shared layer adjustments
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/boundary_diodes.tcl
