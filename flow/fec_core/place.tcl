# fec_core after detailed placement: port registers, design and setup repair
#
# ORFS repairs timing only after the tree. The partition repairs setup here as
# well, so that the placed database, which the top's early views and the loop's
# stage budgets are read from, has its paths repaired. Hold waits for the tree.

source $::env(FLOW_LIB)/clock_edit.tcl

# Output buffers go to their pins, and port registers beside them. The dec_*
# budget leaves about 0.5 ns from clock to pin, and a register left in the
# loop cluster needs a rebuffer to reach its pin, while the stage into it has
# over 6 ns of slack. Global placement left the bist_fail buffers beside their
# registers north of the SRAM rows, so a buf_1 drove the 600 um to the south
# edge and broke its 300 fF limit once routed. Buffers between register and
# output buffer that drive nothing else go. Scan outputs stay with their chains.
proc port_point {bterm inst} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
  set x [expr {min(max($x, [$core xMin] + $width), [$core xMax] - 2 * $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  return [list $x $y]
}

set block [ord::get_db_block]
set buffers 0
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_* [$bterm getName]]} continue
  set output [driver_iterm [$bterm getNet]]
  if {$output eq "" || ![string match sg13g2_buf_* [[[$output getInst] getMaster] getName]]} continue
  set output_inst [$output getInst]
  lassign [port_point $bterm $output_inst] x y
  $output_inst setLocation $x $y
  $output_inst setPlacementStatus PLACED
  incr buffers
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
  set left [expr {$x - [[$register getMaster] getWidth]}]
  if {$left < [[$block getCoreArea] xMin]} {
    set left [expr {$x + [[$output_inst getMaster] getWidth]}]
  }
  $register setLocation $left $y
  $register setPlacementStatus PLACED
  incr moved
}
puts "output buffers: $buffers moved to their pins, $moved port registers beside them"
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
