# Three spares of group 000 out of order: one no longer fixed, one driving a
# net, one on a supply of its own
set flop [$block findInst spare_000_flop0]
set nor [$block findInst spare_000_nor0]
set inv [$block findInst spare_000_inv0]
if {$flop eq "NULL" || $nor eq "NULL" || $inv eq "NULL"} {
  error "loose_spare: needs spare_000_flop0, spare_000_nor0 and spare_000_inv0"
}
foreach inst [list $flop $nor $inv] {
  $inst setDoNotTouch 0
}

$inv setPlacementStatus PLACED

set load [odb::dbNet_create $block loose_spare_load]
[$nor findITerm Y] connect $load

set supply [odb::dbNet_create $block VDD_LOOSE]
$supply setSpecial
$supply setSigType POWER
foreach iterm [$flop getITerms] {
  if {[$iterm getSigType] eq "POWER"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $supply
  }
}
puts "loose_spare: spare_000_inv0 PLACED, spare_000_nor0/Y on loose_spare_load, spare_000_flop0 on VDD_LOOSE"
