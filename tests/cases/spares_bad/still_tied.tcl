# spare_022_mux listed as used, with A1 and S back on the tie net of A0
set spare [$block findInst spare_022_mux]
if {$spare eq "NULL" || [[$spare findITerm A0] getNet] eq "NULL"} {
  error "still_tied: needs spare_022_mux with A0 tied"
}
set tie [[$spare findITerm A0] getNet]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
foreach pin {A1 S} {
  set iterm [$spare findITerm $pin]
  $iterm disconnect
  $iterm connect $tie
}
puts "still_tied: spare_022_mux A1 and S on [$tie getName]"
