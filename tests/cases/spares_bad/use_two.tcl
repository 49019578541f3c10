# Two spares of group 022 put to use as a change would: the NOR2 on two bits
# of u_ts_out's index, and the multiplexer as an AND gate of two more bits,
# with A0 left on its tie net
set nor [$block findInst spare_022_nor0]
set mux [$block findInst spare_022_mux]
set bits {}
foreach bit {0 1 2 3} {
  lappend bits [$block findNet [format {u_ts_out/index_q\[%d\]} $bit]]
}
if {$nor eq "NULL" || $mux eq "NULL" || "NULL" in $bits} {
  error "use_two: needs spare_022_nor0, spare_022_mux and u_ts_out/index_q\[0\] to \[3\]"
}

foreach {spare pin net} [list $nor A [lindex $bits 0] $nor B [lindex $bits 1] $mux A1 [lindex $bits 2] $mux S [lindex $bits 3]] {
  set iterm [$spare findITerm $pin]
  $spare setDoNotTouch 0
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
}
[$nor findITerm Y] connect [odb::dbNet_create $block use_two_nor]
[$mux findITerm X] connect [odb::dbNet_create $block use_two_and]
puts "use_two: spare_022_nor0 on use_two_nor, spare_022_mux on use_two_and with A0 tied low"
