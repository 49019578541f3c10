# spare_000_nand0 moved 100 um along its row, towards the core's centre
set inst [$block findInst spare_000_nand0]
if {$inst eq "NULL"} {
  error "split_group: no spare_000_nand0"
}
lassign [$inst getLocation] x y
set core [$block getCoreArea]
set step [ord::microns_to_dbu 100.0]
if {$x > ([$core xMin] + [$core xMax]) / 2} {
  set step [expr {-$step}]
}
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $step}] $y
$inst setPlacementStatus FIRM
puts "split_group: moved spare_000_nand0 by [ord::dbu_to_microns $step] um"
