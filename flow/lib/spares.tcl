# Spare groups for metal-only changes, placed on a grid and fixed before the
# logic is placed. The level sets ::spare_rows (the group's cells, one list
# of kind and master pairs for each row of the group), ::spare_pitch and
# ::spare_reach in um. ORFS sources hooks inside a procedure, hence the
# global names.

set block [ord::get_db_block]
set db [ord::get_db]
set ::spare_row_height 3.78
set ::spare_site_width 0.48

proc um {value} { ord::dbu_to_microns $value }

# Free row spans by height, from the rows that the keep-outs left
set ::spare_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [format %.2f [um [$box yMin]]]
  dict lappend ::spare_spans $key [list [um [$box xMin]] [um [$box xMax]] [$row getOrient]]
}
set ::spare_heights [lsort -real [dict keys $::spare_spans]]

set ::spare_group_width 0.0
foreach cells $::spare_rows {
  set width 0.0
  foreach {kind master_name} $cells {
    set width [expr {$width + [um [[$db findMaster $master_name] getWidth]]}]
  }
  set ::spare_group_width [expr {max($::spare_group_width, $width)}]
}
set ::spare_group_height [expr {[llength $::spare_rows] * $::spare_row_height}]

# A group's free places on rows y to y + its height, as x ranges of its
# lower-left corner, clear of the groups placed so far
proc group_ranges {y} {
  set ranges {{-1e9 1e9}}
  for {set index 0} {$index < [llength $::spare_rows]} {incr index} {
    set key [format %.2f [expr {$y + $index * $::spare_row_height}]]
    if {![dict exists $::spare_spans $key]} { return {} }
    set next {}
    foreach range $ranges {
      lassign $range low high
      foreach span [dict get $::spare_spans $key] {
        lassign $span x0 x1
        set a [expr {max($low, $x0)}]
        set b [expr {min($high, $x1 - $::spare_group_width)}]
        if {$a <= $b} { lappend next [list $a $b] }
      }
    }
    set ranges $next
  }
  set top [expr {$y + [llength $::spare_rows] * $::spare_row_height}]
  foreach group $::spare_groups {
    lassign $group gx0 gy0 gx1 gy1
    if {$gy1 <= $y || $gy0 >= $top} continue
    set next {}
    foreach range $ranges {
      lassign $range low high
      set cut_low [expr {$gx0 - $::spare_group_width - 2.0}]
      set cut_high [expr {$gx1 + 2.0}]
      if {$high < $cut_low || $low > $cut_high} {
        lappend next $range
        continue
      }
      if {$low < $cut_low} { lappend next [list $low $cut_low] }
      if {$high > $cut_high} { lappend next [list $cut_high $high] }
    }
    set ranges $next
  }
  return $ranges
}

# The legal lower-left corner whose group centre lies nearest the target
proc nearest_place {x y} {
  set best ""
  set best_distance 1e9
  foreach row_y $::spare_heights {
    set dy [expr {abs($row_y + $::spare_group_height / 2.0 - $y)}]
    if {$dy >= $best_distance} continue
    foreach range [group_ranges $row_y] {
      lassign $range low high
      set x0 [expr {min(max($x - $::spare_group_width / 2.0, $low), $high)}]
      set x0 [expr {ceil($x0 / $::spare_site_width - 1e-6) * $::spare_site_width}]
      if {$x0 > $high + 1e-6} { set x0 [expr {floor($high / $::spare_site_width + 1e-6) * $::spare_site_width}] }
      if {$x0 < $low - 1e-6} continue
      set distance [expr {hypot($x0 + $::spare_group_width / 2.0 - $x, $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x0 $row_y]
      }
    }
  }
  return $best
}

proc distance_to_box {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  return [expr {hypot($dx, $dy)}]
}

# Grid points first, each on the nearest free place
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set rows_y0 [lindex $::spare_heights 0]
set rows_y1 [expr {[lindex $::spare_heights end] + $::spare_row_height}]
set ::spare_groups {}
set columns [expr {int(ceil(($core_x1 - $core_x0) / $::spare_pitch))}]
set lines [expr {int(ceil(($rows_y1 - $rows_y0) / $::spare_pitch))}]
set column_pitch [expr {($core_x1 - $core_x0) / $columns}]
set line_pitch [expr {($rows_y1 - $rows_y0) / $lines}]
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $column_pitch}]
    set y [expr {$rows_y0 + ($line + 0.5) * $line_pitch}]
    set place [nearest_place $x $y]
    if {$place eq ""} continue
    lassign $place gx gy
    if {hypot($gx + $::spare_group_width / 2.0 - $x, $gy + $::spare_group_height / 2.0 - $y) > $::spare_pitch / 2.0} continue
    lappend ::spare_groups [list $gx $gy [expr {$gx + $::spare_group_width}] [expr {$gy + $::spare_group_height}]]
  }
}
set grid_groups [llength $::spare_groups]

# Then a group wherever a row site is still out of reach. Sites are sampled
# every 10 um, so the reach is taken 6 um short.
set samples {}
foreach row_y $::spare_heights {
  foreach span [dict get $::spare_spans [format %.2f $row_y]] {
    lassign $span x0 x1
    for {set x [expr {$x0 + 2.0}]} {$x < $x1} {set x [expr {$x + 10.0}]} {
      lappend samples [list $x [expr {$row_y + $::spare_row_height / 2.0}]]
    }
  }
}
set reach [expr {$::spare_reach - 6.0}]
while {1} {
  set worst 0.0
  set worst_sample ""
  foreach sample $samples {
    lassign $sample x y
    set nearest 1e9
    foreach group $::spare_groups {
      set nearest [expr {min($nearest, [distance_to_box $x $y $group])}]
      if {$nearest <= $reach} break
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_sample $sample
    }
  }
  if {$worst <= $reach} break
  set place [nearest_place {*}$worst_sample]
  if {$place eq ""} {
    error "spares: no free place for a group near $worst_sample"
  }
  lassign $place gx gy
  lappend ::spare_groups [list $gx $gy [expr {$gx + $::spare_group_width}] [expr {$gy + $::spare_group_height}]]
}

# Instances, each input on the group's own tie cell
set ::spare_groups [lsort -command {apply {{a b} {
  set order [expr {[lindex $a 1] - [lindex $b 1]}]
  if {$order == 0} { set order [expr {[lindex $a 0] - [lindex $b 0]}] }
  expr {$order < 0 ? -1 : ($order > 0 ? 1 : 0)}
}}} $::spare_groups]
set area 0.0
set number 0
set spares {}
set tie_nets {}
foreach group $::spare_groups {
  lassign $group gx gy
  set prefix [format spare_%03d $number]
  set members {}
  set ties {}
  for {set index 0} {$index < [llength $::spare_rows]} {incr index} {
    set y [expr {$gy + $index * $::spare_row_height}]
    set orient [lindex [lindex [dict get $::spare_spans [format %.2f $y]] 0] 2]
    set x $gx
    foreach {kind master_name} [lindex $::spare_rows $index] {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [um [$master getWidth]]}]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      if {[string match tie* $kind]} {
        lappend ties $inst
      } else {
        lappend members $inst
      }
    }
  }

  # Liberty's fanout limit of 8 holds for tie cells too
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {SIGNAL CLOCK RESET SCAN} && [$iterm getIoType] eq "INPUT"} {
        lappend inputs $iterm
      }
    }
  }
  if {[llength $inputs] > 8 * [llength $ties]} {
    error "spares: [llength $inputs] inputs for [llength $ties] tie cells in $prefix"
  }
  set tie_index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block ${prefix}_tie_net$tie_index]
    foreach iterm [$tie getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach iterm [lrange $inputs [expr {8 * $tie_index}] [expr {8 * $tie_index + 7}]] {
      $iterm connect $net
    }
    lappend tie_nets $net
    incr tie_index
  }
  lappend spares {*}$members {*}$ties
  incr number
}

# Supplies before dont_touch, which global_connect skips
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "spares: %d groups (%d on the %.0f um grid, %d for reach), %.0f um2 (%.0f um2 of standard cells so far)" \
  $number $grid_groups $::spare_pitch [expr {$number - $grid_groups}] $area $cells]
