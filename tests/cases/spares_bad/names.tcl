# A spare renamed to a kind that the level does not plan, and another given
# a stronger master
set inst [$block findInst spare_000_inv0]
set other [$block findInst spare_001_nand0]
if {$inst eq "NULL" || $other eq "NULL"} {
  error "names: needs spare_000_inv0 and spare_001_nand0"
}
$other setDoNotTouch 0
$inst rename spare_000_inv9
$other swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
puts "names: spare_000_inv0 renamed spare_000_inv9, spare_001_nand0 now sg13g2_nand2_2"
