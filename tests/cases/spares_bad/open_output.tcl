# spare_022_nor0 listed as used, with its output taken off its net again
set spare [$block findInst spare_022_nor0]
if {$spare eq "NULL" || [[$spare findITerm Y] getNet] eq "NULL"} {
  error "open_output: needs spare_022_nor0 in use"
}
[$spare findITerm Y] disconnect
puts "open_output: spare_022_nor0/Y open"
