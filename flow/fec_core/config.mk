# fec_core, the switched datapath partition

export DESIGN_NAME = fec_core
export DESIGN_NICKNAME = fec_core
export PLATFORM = ihp-sg13g2

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../lib/common.mk

# synthesis
export VERILOG_FILES ?= $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/fec_core.func.sdc
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_TYP_LIBS = $(SRAM_TYP_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_SLOW_LIBS)
export ADDITIONAL_FAST_LIBS = $(SRAM_FAST_LIBS)
export ADDITIONAL_GDS = $(SRAM_GDS)

# floorplan
export DIE_AREA := $(shell tclsh $(OUTLINE) die_area fec_core)
export CORE_AREA := $(shell tclsh $(OUTLINE) core_area fec_core)
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/taps.tcl

# Place. The loop cluster's region is sized for 52% of its counted area, and
# placed it comes to about 58%, so the placer's density target must sit above
# that for the cluster to pack into its region.
export PLACE_DENSITY = 0.70

# output port registers to their pins before the fanout and control trees
export PRE_RESIZE_TCL = $(LEVEL_DIR)/resize.tcl

# The routability-driven placer does not converge with the loop cluster
# region: overflow stayed at 0.25 overall and 0.4 inside the region after
# 1,400 iterations, where the plain placer finishes in about 430.
export GPL_ROUTABILITY_DRIVEN = 0

# design and setup repair once the cells are legal, with margins for what
# routing adds to slew and load
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree. Buffers every 100 um on the trunk gave 3.6 ns of insertion at
# the slow corner (15 levels), every 250 um 2.96 ns and every 500 um 2.82 ns.
# The shortest tree is taken, since the top pays the partition's insertion as
# root delay on the strip's trees.
export CTS_BUF_DISTANCE = 500
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_clock.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl

# Route without repair at global routing. Its hold repair re-estimates the
# routes after every buffer: on 1,100 hold endpoints it took ten iterations
# a minute and had not ended after 45 minutes. The ECO stage repairs on
# sign-off's extraction of the routed layout instead.
export SKIP_INCREMENTAL_REPAIR = 1

# finish: metal fill before the GDS
export USE_FILL = 1
