# fec_top after the clock tree

source $::env(FLOW_LIB)/clock_arrival.tcl

# Partition clock (design review R4). Its pin must be reached within 0.5 ns
# of the strip's port registers, but the tree builder hangs u_core_cg on a
# leaf like a register, and the gate alone takes 1 ns to drive the 0.19 pF
# clock pin. A strong buffer goes at the pin, and the gate moves to the tree
# net whose arrival puts the pin at the strip's mean.
set block [ord::get_db_block]
set gate [$block findInst u_core_cg/u_cell]
set core_pin [[$block findInst u_core] findITerm clk]
set gated [$core_pin getNet]

set core_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] core_clkbuf]
set gate_net [odb::dbNet_create $block core_clk_gate]
$gate_net setSigType CLOCK
[$gate findITerm GCLK] disconnect
[$gate findITerm GCLK] connect $gate_net
[$core_buffer findITerm A] connect $gate_net
[$core_buffer findITerm X] connect $gated

# buffer and gate in the strip's top rows, under the pin
set pin_box [$core_pin getBBox]
set core_box [[$block findInst u_core] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {[$core_box yMin] - [ord::microns_to_dbu 12]}]
$core_buffer setLocation $x $y
$core_buffer setPlacementStatus PLACED
$gate setLocation [expr {$x - [ord::microns_to_dbu 10]}] $y
global_connect

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PROJECT_ROOT)/flow/fec_top/free_scan_enable.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# gate and buffer together take about 0.4 ns at the slow corner
set mean [mean_register_arrival slow]
set target [expr {$mean - 0.4e-9}]
set gate_point [dbu_point [$gate findITerm CLK]]
set best ""
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  if {![sta::is_clock [sta::find_pin [$inst getName]/X]]} continue
  set net [$output getNet]
  if {$net eq $gated || [llength [$net getITerms]] > 8} continue
  set arrival [clock_arrival [sta::find_pin [$inst getName]/X] slow]
  if {$arrival eq "" || abs($arrival - $target) > 0.15e-9} continue
  set distance [expr {abs([lindex [dbu_point $output] 0] - [lindex $gate_point 0]) + \
                      abs([lindex [dbu_point $output] 1] - [lindex $gate_point 1])}]
  if {$best eq "" || $distance < [lindex $best 1]} {
    set best [list $net $distance $arrival]
  }
}
if {$best eq ""} {
  error "no clock tree net arrives near [format %.2f [expr {$target * 1e9}]] ns for u_core_cg"
}
lassign $best source distance arrival
set leaf [[$gate findITerm CLK] getNet]
[$gate findITerm CLK] disconnect
[$gate findITerm CLK] connect $source
if {[llength [$leaf getITerms]] == 1} {
  set orphan [[lindex [$leaf getITerms] 0] getInst]
  odb::dbInst_destroy $orphan
  odb::dbNet_destroy $leaf
}
puts "u_core_cg fed from [$source getName] ([format %.2f [expr {$arrival * 1e9}]] ns,\
  [format %.0f [ord::dbu_to_microns $distance]] um away), strip mean [format %.2f [expr {$mean * 1e9}]] ns"
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt

repair_timing_helper
detailed_placement
check_placement -verbose
