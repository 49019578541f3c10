# Two names added to the list of used spares as read: the cell that drives
# u_ts_out/index_q[0], and a spare of a group that the level does not have
set net [$block findNet {u_ts_out/index_q\[0\]}]
set driver ""
if {$net ne "NULL"} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
}
if {$driver eq ""} {
  error "not_spare: no driver of u_ts_out/index_q\[0\]"
}
lappend used_names $driver spare_999_nor0
puts "not_spare: $driver and spare_999_nor0 listed as used"
