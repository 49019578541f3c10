# The first movable logic cell moved 200 um west of the die, farther from
# every group than the reach, since all groups stand inside the core
set die [$block getDieArea]
set x [expr {[$die xMin] - [ord::microns_to_dbu 200.0]}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
  $inst setLocation $x $y
  set moved [$inst getName]
  break
}
if {$moved eq ""} {
  error "distant_cell: no placed logic cell to move"
}
puts "distant_cell: moved $moved to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
