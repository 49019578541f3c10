# Every other spare of group 022 but its tie cells put to use, each on one
# signal net with its output on a net of its own, so that the group no
# longer counts
set signal [$block findNet {u_ts_out/index_q\[4\]}]
if {$signal eq "NULL"} {
  error "used_group: no u_ts_out/index_q\[4\]"
}
set taken 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_022_* $name] || $name in $used_names || [[$inst getMaster] getName] eq "sg13g2_tielo"} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      $iterm connect [odb::dbNet_create $block used_group_$taken]
    } elseif {![info exists fed($name)]} {
      set fed($name) 1
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $signal
    }
  }
  lappend used_names $name
  incr taken
}
puts "used_group: $taken more spares of group 022 listed as used"
