# Straps that pdngen leaves out, and the taps from the chip's TopMetal2 grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal [$tech findLayer TopMetal1]
set die [$block getDieArea]
set partition [$block findInst u_core]
set partition_bottom [[$partition getBBox] yMin]

# VDD_SW and VSS from the south edge into the partition's pins: VDD_SW on its
# own, VSS over the strip's VSS straps, which stop short of the partition
set joint [ord::microns_to_dbu 1.64]
foreach {net_name pin} {VDD_SW VDD VSS VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach range [partition_straps $partition $pin] {
    lassign $range x1 x2
    odb::dbSBox_create $swire $top_metal $x1 [$die yMin] $x2 [expr {$partition_bottom + $joint}] STRIPE
  }
}
north_joints $block $partition

# Taps: VDD four times within the strip, at an eighth, three eighths, five
# eighths and seven eighths of the width; VDD_SW and VSS three times each on
# the south edge and three times on the north edge, at a sixth, a half and
# five sixths
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set left [ord::dbu_to_microns [$core xMin]]
set south [expr {[ord::dbu_to_microns [$die yMin]] + 1.0}]
set middle [expr {[ord::dbu_to_microns [$core yMin]] + [dict get $::outline strip_height] / 2.0}]
set taps {}
foreach fraction {0.125 0.375 0.625 0.875} {
  lappend taps [list VDD [expr {$left + $fraction * $width}] $middle]
}
foreach net {VDD_SW VSS} {
  foreach fraction {0.1667 0.5 0.8333} {
    lappend taps [list $net [expr {$left + $fraction * $width}] $south]
  }
}
lappend taps {*}[north_taps $block]

# build/flow/fec_top, beside the level's results
record_taps $taps [file normalize $::env(RESULTS_DIR)/../../../../power_sources.toml]

tap_pins $block $taps [dict get $::outline strap_width]

# Spare groups on VDD, one row each along the strip (specification, Spare
# cells)
set ::spare_rows {
  {flop0 sg13g2_sdfrbpq_1 nand0 sg13g2_nand2_1 nor0 sg13g2_nor2_1 inv0 sg13g2_inv_1 tie0 sg13g2_tielo
   tie1 sg13g2_tielo}
}
set ::spare_pitch 270
set ::spare_reach 150
source $::env(FLOW_LIB)/spares.tcl
