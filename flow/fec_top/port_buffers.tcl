# fec_top after global placement: output port buffers beside their clamps
#
# buffer_ports gave every output port a buffer, which the placer left by the
# port. Where a clamp feeds the port (dec_* on the west edge, scan_out on the
# south), the clamp's sg13g2_and2_1 then drove the wire from the partition's
# pin to the port, 0.8 mm for dec_*. The buffer goes next to its clamp and
# drives that wire itself. The cells that boundary.tcl fixed are released, so
# that detailed placement legalizes them with the rest. The spares stay fixed.

set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match *clamp* [$inst getName]] || [$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set buffer [$load getInst]
      if {![$load isInputSignal] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
      foreach output [$buffer getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
          lassign [$inst getLocation] x y
          $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
          incr moved
        }
      }
    }
  }
}

set released 0
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] eq "FIRM" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "port buffers: $moved moved beside their clamps, $released boundary cells released"
