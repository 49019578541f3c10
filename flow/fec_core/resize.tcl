# fec_core before the resizer's repair: output buffers and port registers
# to their pins, then the fanout and control trees by location

source $::env(FLOW_LIB)/clock_edit.tcl
source $::env(FLOW_LIB)/clock_arrival.tcl
source $::env(FLOW_LIB)/port_registers.tcl
place_port_registers
source $::env(FLOW_LIB)/fanout_trees.tcl
