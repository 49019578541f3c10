# fec_core after detailed placement: port registers, design and setup repair
#
# ORFS repairs timing only after the tree. The partition repairs setup here as
# well, so that the placed database, which the top's early views and the loop's
# stage budgets are read from, has its paths repaired. Hold waits for the tree.

source $::env(FLOW_LIB)/clock_edit.tcl

# Output buffers to their pins and port registers beside them, as before
# the resizer (resize.tcl); legalization has shifted them since.
source $::env(FLOW_LIB)/port_registers.tcl
place_port_registers
estimate_parasitics -placement

# The first repair_design, on the global placement, leaves about 400 slews
# over the 0.6 ns limit of the SRAM inputs, behind fanout buffers that drive
# pins spread along a macro's edge. A second pass on legal cells buffers them.
# Margins of 20% and wires cut at 600 um leave room for what routing adds:
# without them a buf_1 drove the BIST element bus over 2.3 mm and an SRAM
# output came to 68.7 fF against its 64 fF once routed.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 600 -verbose
repair_timing_helper -setup

# new and resized cells back onto legal sites, inside their regions
source $::env(FLOW_LIB)/join_regions.tcl
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_worst_slack -max
