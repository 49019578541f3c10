# fec_core's output port registers beside their output buffers at the pins
#
# Output buffers go to their pins, and port registers beside them. The dec_*
# budget leaves about 0.5 ns from clock to pin, and a register left in the
# loop cluster needs a rebuffer to reach its pin, while the stage into it has
# over 6 ns of slack. Global placement left the bist_fail buffers beside their
# registers north of the SRAM rows, so a buf_1 drove the 600 um to the south
# edge and broke its 300 fF limit once routed. Buffers between register and
# output buffer that drive nothing else go. Scan outputs stay with their chains.
#
# The partition's resize hook runs this before the fanout and control trees
# are built, so that the trees reach each register where it will stay: run
# 022 moved them only after detailed placement, about 1,000 um from their
# reset and scan-enable leaves, which then drove them at up to 1.7 ns of slew.
# The placement hook runs it again after legalization.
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

proc place_port_registers {} {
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
  return $moved
}
