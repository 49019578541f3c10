# One group destroyed: the first whose loss leaves a free row site beyond the
# reach, found with the check's own row search. When no single group is
# missed that way, the last group goes, and only a minimum group count can
# catch it.
set group_boxes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]{3})_} [$inst getName] -> number]} {
    dict lappend group_boxes $number [box_um [$inst getBBox]]
  }
}
set victim ""
dict for {number boxes} $group_boxes {
  set others {}
  dict for {other other_boxes} $group_boxes {
    if {$other ne $number} {
      lappend others {*}$other_boxes
    }
  }
  set gaps [row_gaps $row_sites $others $reach]
  if {[llength $gaps]} {
    set victim $number
    puts "removed_group: without group $number, [lindex $gaps 0 0] has a site at ([lindex $gaps 0 1], [lindex $gaps 0 2]) out of reach"
    break
  }
}
if {$victim eq ""} {
  set victim [lindex [dict keys $group_boxes] end]
  puts "removed_group: no single group leaves a row site out of reach"
}

set destroyed 0
foreach inst [$block getInsts] {
  if {[string match spare_${victim}_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr destroyed
  }
}
puts "removed_group: destroyed the $destroyed cells of group $victim"
