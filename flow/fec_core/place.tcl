# fec_core after detailed placement: port registers, design and setup repair
#
# ORFS repairs timing only after the tree. The partition repairs setup here as
# well, so that the placed database, which the top's early views and the loop's
# stage budgets are read from, has its paths repaired. Hold waits for the tree.

source $::env(FLOW_LIB)/clock_edit.tcl

# Output port registers go beside their output buffers, by the pins. The
# dec_* budget leaves about 0.5 ns from clock to pin, and a register left in
# the loop cluster needs a rebuffer to reach its pin, while the stage into it
# has over 6 ns of slack. Buffers between register and output buffer that
# drive nothing else go. Scan outputs stay with their chains.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_* [$bterm getName]]} continue
  set output [driver_iterm [$bterm getNet]]
  if {$output eq "" || ![string match sg13g2_buf_* [[[$output getInst] getMaster] getName]]} continue
  set output_inst [$output getInst]
  set net [[$output_inst findITerm A] getNet]
  set driver [driver_iterm $net]
  while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] \
           && [llength [$net getITerms]] == 2} {
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    [$output_inst findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    [$output_inst findITerm A] connect $upstream
    set net $upstream
    set driver [driver_iterm $net]
  }
  if {$driver eq "" || [llength [sink_iterms $net]] != 1 \
        || ![string match sg13g2_*df* [[[$driver getInst] getMaster] getName]]} continue
  set register [$driver getInst]
  lassign [$output_inst getLocation] x y
  $register setLocation [expr {$x - [[$register getMaster] getWidth]}] $y
  $register setPlacementStatus PLACED
  incr moved
}
puts "port registers: $moved moved beside their output buffers"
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
