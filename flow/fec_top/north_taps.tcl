# North supply taps on a top that was floorplanned without them. taps.tcl
# places them at the floorplan now; this adds the same joints and pins to a
# finished database and leaves one that has them as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set die [$block getDieArea]

set present 0
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni {VDD_SW VSS}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} { incr present }
    }
  }
}
if {$present} {
  puts "north taps: $present pins already on the north edge, nothing to add"
} else {
  north_joints $block [$block findInst u_core]
  tap_pins $block [north_taps $block] [dict get $::outline strap_width]
  puts "north taps: joints and six pins added"
  write_db $::env(RESULTS_DIR)/6_final.odb
  write_def $::env(RESULTS_DIR)/6_final.def
}
