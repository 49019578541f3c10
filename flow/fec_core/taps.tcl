# Taps: VDD (VDD_SW at the top) and VSS three each on the north and south
# edges, at a sixth, a half and five sixths of the width
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set north [expr {[ord::dbu_to_microns [$die yMax]] - 1.0}]
set south [expr {[ord::dbu_to_microns [$die yMin]] + 1.0}]
set taps {}
foreach net {VDD VSS} {
  foreach fraction {0.1667 0.5 0.8333} {
    foreach y [list $north $south] {
      lappend taps [list $net [expr {$fraction * $width}] $y]
    }
  }
}
# build/flow/fec_core, beside the level's results
record_taps $taps [file normalize $::env(RESULTS_DIR)/../../../../power_sources.toml]

# Spare groups on VDD_SW, fixed before the logic is placed (specification,
# Spare cells and metal-only changes)
set ::spare_rows {
  {flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 tie0 sg13g2_tielo tie1 sg13g2_tielo mux sg13g2_mux2_1}
  {nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 xor0 sg13g2_xor2_1
   xor1 sg13g2_xor2_1 aoi sg13g2_a21oi_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 buf sg13g2_buf_4
   tie2 sg13g2_tielo tie3 sg13g2_tielo}
}
set ::spare_pitch 230
set ::spare_reach 150
source $::env(FLOW_LIB)/spares.tcl
