# Input A of spare_000_nand0 taken off its own tie net and put on one of
# group 001's
set spare [$block findInst spare_000_nand0]
set net ""
foreach inst [$block getInsts] {
  if {[string match spare_001_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set net [[$inst findITerm L_LO] getNet]
    break
  }
}
if {$spare eq "NULL" || $net eq "" || $net eq "NULL"} {
  error "retied_input: needs spare_000_nand0 and a tie net in group 001"
}
set pin [$spare findITerm A]
[$pin getInst] setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
$pin connect $net
puts "retied_input: spare_000_nand0/A now on [$net getName]"
