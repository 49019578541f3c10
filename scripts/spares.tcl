# Spare-cell groups of a placed or routed level: listing, point query and check

set reach 150.0
set group_width 60.0
set group_height 20.0
set share_low 1.0
set share_high 2.0
set tie_master sg13g2_tielo

set plans {
  fec_core {
    flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 mux sg13g2_mux2_1
    nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
    xor0 sg13g2_xor2_1 xor1 sg13g2_xor2_1 aoi sg13g2_a21oi_1
    inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 buf sg13g2_buf_4
    tie0 sg13g2_tielo tie1 sg13g2_tielo tie2 sg13g2_tielo tie3 sg13g2_tielo
  }
  fec_top {
    flop0 sg13g2_sdfrbpq_1 nand0 sg13g2_nand2_1 nor0 sg13g2_nor2_1 inv0 sg13g2_inv_1
    tie0 sg13g2_tielo tie1 sg13g2_tielo
  }
}

# Settings
set odb_path [expr {[info exists ::env(SPARES_ODB)] ? $::env(SPARES_ODB) : ""}]
if {$odb_path eq "" || ![file isfile $odb_path]} {
  puts "FAIL  database: '$odb_path' is not there (SPARES_ODB)"
  puts "SPARES FAIL: no database"
  exit 2
}
set minimum_groups ""
if {[info exists ::env(SPARES_MIN_GROUPS)] && $::env(SPARES_MIN_GROUPS) ne ""} {
  set minimum_groups $::env(SPARES_MIN_GROUPS)
  if {![string is integer -strict $minimum_groups]} {
    puts "SPARES FAIL: SPARES_MIN_GROUPS is '$minimum_groups', not a number of groups"
    exit 2
  }
}
set point ""
if {[info exists ::env(SPARES_POINT)] && $::env(SPARES_POINT) ne ""} {
  set point $::env(SPARES_POINT)
  if {[llength $point] != 2 || ![string is double -strict [lindex $point 0]] || ![string is double -strict [lindex $point 1]]} {
    puts "SPARES FAIL: SPARES_POINT is '$point', not \"x y\" in um"
    exit 2
  }
}

# Spares that a metal-only change used, one instance a line
set used_path [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set used_names {}
if {$used_path ne ""} {
  if {![file isfile $used_path] || [catch {open $used_path r} channel]} {
    puts "FAIL  used spares: '$used_path' is not a readable file (SPARES_USED)"
    puts "SPARES FAIL: no list of used spares"
    exit 2
  }
  set line_number 0
  foreach line [split [read $channel] \n] {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {\s} $line]} {
      puts "SPARES FAIL: line $line_number of $used_path is '$line', not one instance name (SPARES_USED)"
      exit 2
    }
    lappend used_names $line
  }
  close $channel
}

read_db $odb_path
set block [ord::get_db_block]
set level [$block getName]
if {![dict exists $plans $level]} {
  puts "SPARES FAIL: no spare plan for a block named $level"
  exit 2
}
set plan [dict get $plans $level]

proc um {value} {
  ord::dbu_to_microns $value
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc distance_to_box {x y box} {
  lassign $box x0 y0 x1 y1
  expr {hypot(max($x0 - $x, 0.0, $x - $x1), max($y0 - $y, 0.0, $y - $y1))}
}

set failures {}
proc item {ok name figure} {
  puts [format "%s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} {
    lappend ::failures $name
  }
}

proc first_few {faults} {
  set shown [join [lrange $faults 0 4] "; "]
  if {[llength $faults] > 5} {
    append shown "; and [expr {[llength $faults] - 5}] more"
  }
  return $shown
}

# Row sites
#
# Each row becomes {name y x0 pitch spans}: the centre line, the first site's
# centre, the site pitch, and the index ranges of its sites that no macro
# (with its halo) and no placement blockage covers. Partial blockages still
# take cells, so they stay in.
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [um [$halo xMin]]}]
    set y0 [expr {$y0 - [um [$halo yMin]]}]
    set x1 [expr {$x1 + [um [$halo xMax]]}]
    set y1 [expr {$y1 + [um [$halo yMax]]}]
  }
  lappend obstacles [list $x0 $y0 $x1 $y1]
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} continue
  lappend obstacles [box_um [$blockage getBBox]]
}

set row_sites {}
set free_sites 0
foreach row [$block getRows] {
  if {[$row getDirection] ne "HORIZONTAL"} continue
  lassign [box_um [$row getBBox]] row_x0 row_y0 row_x1 row_y1
  set pitch [um [$row getSpacing]]
  set x0 [expr {$row_x0 + [um [[$row getSite] getWidth]] / 2.0}]
  set last [expr {[$row getSiteCount] - 1}]
  set blocked {}
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy0 >= $row_y1 || $oy1 <= $row_y0} continue
    set k0 [expr {max(0, int(ceil(($ox0 - $x0) / $pitch)))}]
    set k1 [expr {min($last, int(floor(($ox1 - $x0) / $pitch)))}]
    if {$k0 <= $k1} {
      lappend blocked [list $k0 $k1]
    }
  }
  set spans {}
  set k 0
  foreach range [lsort -integer -index 0 $blocked] {
    lassign $range k0 k1
    if {$k0 > $k} {
      lappend spans [list $k [expr {$k0 - 1}]]
    }
    set k [expr {max($k, $k1 + 1)}]
  }
  if {$k <= $last} {
    lappend spans [list $k $last]
  }
  foreach span $spans {
    incr free_sites [expr {[lindex $span 1] - [lindex $span 0] + 1}]
  }
  if {[llength $spans]} {
    lappend row_sites [list [$row getName] [expr {($row_y0 + $row_y1) / 2.0}] $x0 $pitch $spans]
  }
}

# Free row sites farther than the reach from every box, as {row x y}: the
# first such site of each row, or of the first such row only. Along a row,
# a box reaches the interval that the circle of the reach cuts from it.
proc row_gaps {rows boxes reach {every_row 0}} {
  set gaps {}
  foreach row $rows {
    lassign $row name y x0 pitch spans
    set reached {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      set dy [expr {max($by0 - $y, 0.0, $y - $by1)}]
      if {$dy > $reach} continue
      set half [expr {sqrt($reach * $reach - $dy * $dy)}]
      lappend reached [list [expr {$bx0 - $half}] [expr {$bx1 + $half}]]
    }
    set reached [lsort -real -index 0 $reached]
    foreach span $spans {
      lassign $span k last
      foreach interval $reached {
        lassign $interval low high
        set x [expr {$x0 + $k * $pitch}]
        if {$high < $x} continue
        if {$low > $x} break
        set k [expr {max($k, int(floor(($high - $x0) / $pitch)) + 1)}]
        if {$k > $last} break
      }
      if {$k <= $last} {
        lappend gaps [list $name [expr {$x0 + $k * $pitch}] $y]
        break
      }
    }
    if {[llength $gaps] && !$every_row} break
  }
  return $gaps
}

# Planted faults for the bad cases, edited in memory only. Several scripts
# run in the order given, so that a case can follow a legitimate change.
if {[info exists ::env(SPARES_CASE)] && $::env(SPARES_CASE) ne ""} {
  puts "case: $::env(SPARES_CASE)"
  foreach script $::env(SPARES_CASE) {
    source $script
  }
}

# One pass over the instances
#
# Standard-cell area is counted as scripts/layout_area.tcl counts cells_um2.
# Coverage takes the CORE cells that carry logic, so fill, decap, tap, end
# cap and antenna cells are left out with the macros.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set cell_area 0.0
set spare_insts {}
set ordinary {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists counted($master_name)]} {
    set filler [expr {[string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]}]
    set counted($master_name) [expr {!$filler && ![string match RM_IHPSG13_* $master_name] && ![$master isBlock]}]
    set type [$master getType]
    set logic($master_name) [expr {!$filler && [string match CORE* $type] && $type ni $physical_types}]
    set area($master_name) [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {$counted($master_name)} {
    set cell_area [expr {$cell_area + $area($master_name)}]
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_insts $inst
  } elseif {$logic($master_name)} {
    if {[$inst isPlaced]} {
      lappend ordinary $inst
    } else {
      incr unplaced
    }
  }
}

if {![llength $spare_insts]} {
  item 0 "spares present" "no instance named spare_* in $level"
  puts "SPARES FAIL: $level has no spare cells"
  exit 1
}

# Groups by number
set name_faults {}
set groups [dict create]
foreach inst $spare_insts {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^spare_([0-9]{3})_(.+)$} $name -> number kind]} {
    lappend name_faults "$name is not named spare_<NNN>_<kind>"
    continue
  }
  if {![dict exists $plan $kind]} {
    lappend name_faults "$name: $level has no kind $kind"
  } elseif {$master_name ne [dict get $plan $kind]} {
    lappend name_faults "$name is $master_name, not [dict get $plan $kind]"
  }
  dict set groups $number $kind $inst
}
set numbers [lsort [dict keys $groups]]
if {![llength $numbers]} {
  item 0 "names and masters" [first_few $name_faults]
  puts "SPARES FAIL: no spare of $level is in a group"
  exit 1
}
foreach number $numbers {
  set missing {}
  foreach kind [dict keys $plan] {
    if {![dict exists $groups $number $kind]} {
      lappend missing $kind
    }
  }
  if {[llength $missing]} {
    lappend name_faults "group $number has no [join $missing {, }]"
  }
}
for {set index 0} {$index < [llength $numbers]} {incr index} {
  if {[scan [lindex $numbers $index] %d] != $index} {
    lappend name_faults "group numbers skip [format %03d $index]"
    break
  }
}

# Used spares by name. A listed tie cell is a fault and stays with the
# unused ones.
set used [dict create]
set used_faults {}
set listed {}
foreach name $used_names {
  if {$name in $listed} {
    lappend used_faults "$name is listed twice"
    continue
  }
  lappend listed $name
  if {![regexp {^spare_([0-9]{3})_(.+)$} $name -> number kind] || ![dict exists $groups $number $kind]} {
    lappend used_faults "$name is not a spare of $level"
  } elseif {[[[dict get $groups $number $kind] getMaster] getName] eq $tie_master} {
    lappend used_faults "$name is a tie cell"
  } else {
    dict set used $name [dict get $groups $number $kind]
  }
}

# Tie nets by group
set tie_owner [dict create]
foreach number $numbers {
  dict for {kind inst} [dict get $groups $number] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        dict set tie_owner [[$iterm getNet] getName] $number
      }
    }
  }
}

# Group boxes. With a list of used spares, a group counts and covers only
# while it holds an unused spare besides its tie cells.
set boxes {}
set counting {}
foreach number $numbers {
  set box ""
  set left 0
  dict for {kind inst} [dict get $groups $number] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$box eq ""} {
      set box [list $x0 $y0 $x1 $y1]
    } else {
      lassign $box bx0 by0 bx1 by1
      set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
    if {[[$inst getMaster] getName] ne $tie_master && ![dict exists $used [$inst getName]]} {
      incr left
    }
  }
  set group_box($number) $box
  if {$left || $used_path eq ""} {
    lappend counting $number
    lappend boxes $box
  }
}

# Group table
puts "spare groups of $level in [file normalize $odb_path]"
puts [format "%-6s %5s  %-24s %-36s %s" group cells kinds "box (um)" "centre (um)"]
foreach number $numbers {
  set present [dict keys [dict get $groups $number]]
  set kinds {}
  foreach kind [concat [dict keys $plan] [lsort $present]] {
    if {$kind in $present && $kind ni $kinds} {
      lappend kinds $kind
    }
  }
  set shown [expr {$kinds eq [dict keys $plan] ? "all" : [join $kinds ,]}]
  lassign $group_box($number) x0 y0 x1 y1
  puts [format "%-6s %5d  %-24s %8.2f %8.2f %8.2f %8.2f   %8.2f %8.2f" $number [llength $kinds] $shown \
    $x0 $y0 $x1 $y1 [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Counts and area
set spare_area 0.0
set by_kind [dict create]
set by_master [dict create]
foreach inst $spare_insts {
  set master_name [[$inst getMaster] getName]
  set spare_area [expr {$spare_area + $area($master_name)}]
  dict incr by_master $master_name
  if {[regexp {^spare_[0-9]{3}_(.+)$} [$inst getName] -> kind]} {
    dict incr by_kind $kind
  }
}
puts ""
puts [format "%-8s %-20s %6s" kind master cells]
foreach kind [lsort -dictionary [dict keys $by_kind]] {
  set planned [expr {[dict exists $plan $kind] ? [dict get $plan $kind] : "(not planned)"}]
  puts [format "%-8s %-20s %6d" $kind $planned [dict get $by_kind $kind]]
}
puts ""
puts [format "%-20s %6s" master cells]
foreach master_name [lsort [dict keys $by_master]] {
  puts [format "%-20s %6d" $master_name [dict get $by_master $master_name]]
}
set share [expr {$cell_area > 0.0 ? 100.0 * $spare_area / $cell_area : 0.0}]
puts ""
puts [format "spares: %d groups, %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  [llength $numbers] [llength $spare_insts] $spare_area $share $cell_area]

# Used spares and what is left
if {$used_path ne ""} {
  puts ""
  puts "spares used by the change, from [file normalize $used_path]"
  puts [format "%-22s %-6s %-6s %-20s %s" instance group kind master "pins and nets"]
  set used_by_kind [dict create]
  set used_by_group [dict create]
  dict for {name inst} $used {
    regexp {^spare_([0-9]{3})_(.+)$} $name -> number kind
    dict incr used_by_kind $kind
    dict lappend used_by_group $number $kind
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "(none)" : [$net getName]}]
      if {[dict exists $tie_owner $net_name]} {
        append net_name " (tie)"
      }
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend inputs "[[$iterm getMTerm] getName]=$net_name"
      } else {
        lappend outputs "[[$iterm getMTerm] getName]=$net_name"
      }
    }
    puts [format "%-22s %-6s %-6s %-20s %s" $name $number $kind [[$inst getMaster] getName] [join [concat $inputs $outputs] "  "]]
  }

  puts ""
  puts [format "%-8s %-20s %6s %6s %6s" kind master cells used left]
  foreach kind [lsort -dictionary [dict keys $by_kind]] {
    set planned [expr {[dict exists $plan $kind] ? [dict get $plan $kind] : "(not planned)"}]
    set count [expr {[dict exists $used_by_kind $kind] ? [dict get $used_by_kind $kind] : 0}]
    puts [format "%-8s %-20s %6d %6d %6d" $kind $planned [dict get $by_kind $kind] $count [expr {[dict get $by_kind $kind] - $count}]]
  }

  puts ""
  puts [format "%-6s %4s  %-24s %s" group used "kinds used" "kinds left unused"]
  foreach number [lsort [dict keys $used_by_group]] {
    set taken {}
    set remaining {}
    foreach kind [dict keys $plan] {
      if {$kind in [dict get $used_by_group $number]} {
        lappend taken $kind
      } elseif {[dict exists $groups $number $kind] && [[[dict get $groups $number $kind] getMaster] getName] ne $tie_master} {
        lappend remaining $kind
      }
    }
    set shown [expr {[llength $remaining] ? [join $remaining ,] : "none, so the group no longer counts"}]
    puts [format "%-6s %4d  %-24s %s" $number [llength $taken] [join $taken ,] $shown]
  }
  puts ""
  puts "used spares: [dict size $used] in [dict size $used_by_group] groups, [expr {[llength $spare_insts] - [dict size $used]}] spares left unused"
}

# Point query
if {$point ne ""} {
  lassign $point px py
  puts ""
  puts [format "nearest %s of each kind to (%.2f, %.2f)" [expr {$used_path eq "" ? "spare" : "unused spare"}] $px $py]
  puts [format "%-8s %-22s %-20s %-20s %s" kind instance master "centre (um)" "distance (um)"]
  foreach kind [dict keys $plan] {
    set best ""
    set best_distance Inf
    foreach number $numbers {
      if {![dict exists $groups $number $kind]} continue
      set inst [dict get $groups $number $kind]
      if {[dict exists $used [$inst getName]]} continue
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set distance [expr {hypot(($x0 + $x1) / 2.0 - $px, ($y0 + $y1) / 2.0 - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $inst [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      }
    }
    if {$best eq ""} {
      puts [format "%-8s (none)" $kind]
      continue
    }
    lassign $best inst cx cy
    puts [format "%-8s %-22s %-20s %8.2f %8.2f     %8.2f" $kind [$inst getName] [[$inst getMaster] getName] $cx $cy $best_distance]
  }
}

puts ""
item 1 "spares present" "[llength $spare_insts] cells in [llength $numbers] groups"

# Names, kinds and masters
item [expr {![llength $name_faults]}] "names and masters" \
  [expr {[llength $name_faults] ? [first_few $name_faults] : "[llength $numbers] groups from 000, each with its [dict size $plan] kinds"}]

# Used spares. An input may stay on its group's tie net as a constant, but
# one at least must be on a signal net.
if {$used_path ne ""} {
  set constants 0
  dict for {name inst} $used {
    set number [string range $name 6 8]
    set signals 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin "$name/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          lappend used_faults "$pin is unconnected"
        } elseif {![dict exists $tie_owner [$net getName]]} {
          incr signals
        } elseif {[dict get $tie_owner [$net getName]] eq $number} {
          incr constants
        }
      } elseif {$net eq "NULL"} {
        lappend used_faults "$pin is open"
      } elseif {[dict exists $tie_owner [$net getName]]} {
        lappend used_faults "$pin drives tie net [$net getName]"
      }
    }
    if {!$signals} {
      lappend used_faults "$name has no input on a signal net"
    }
  }
  if {![llength $used_names]} {
    lappend used_faults "$used_path names no spare (SPARES_USED stays empty while no spare is used)"
  }
  set figure "[dict size $used] spares in [dict size $used_by_group] groups, each driving a net and fed from\
    a signal net, $constants inputs kept on a tie net of their own group"
  item [expr {![llength $used_faults]}] "used spares" [expr {[llength $used_faults] ? [first_few $used_faults] : $figure}]
}

# Group count
set count_figure [expr {$used_path eq "" ? "[llength $counting] groups" : \
  "[llength $counting] of [llength $numbers] groups with unused spares"}]
if {$minimum_groups eq ""} {
  puts "SKIP  group count: $count_figure, no minimum given (SPARES_MIN_GROUPS)"
} else {
  item [expr {[llength $counting] >= $minimum_groups}] "group count" "$count_figure, at least $minimum_groups required"
}

# Placement status
set loose {}
foreach inst $spare_insts {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose "[$inst getName] is [$inst getPlacementStatus]"
  }
}
item [expr {![llength $loose]}] "placement status" \
  [expr {[llength $loose] ? [first_few $loose] : "all [llength $spare_insts] spares FIXED"}]

# Group size
set oversize {}
set widest ""
set tallest ""
foreach number $numbers {
  lassign $group_box($number) x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$widest eq "" || $width > [lindex $widest 1]} {
    set widest [list $number $width]
  }
  if {$tallest eq "" || $height > [lindex $tallest 1]} {
    set tallest [list $number $height]
  }
  if {$width > $group_width + 1e-6 || $height > $group_height + 1e-6} {
    lappend oversize [format "group %s is %.2f x %.2f um" $number $width $height]
  }
}
set figure [format "widest %.2f um (group %s), tallest %.2f um (group %s), limit %.0f x %.0f um" \
  [lindex $widest 1] [lindex $widest 0] [lindex $tallest 1] [lindex $tallest 0] $group_width $group_height]
item [expr {![llength $oversize]}] "group size" \
  [expr {[llength $oversize] ? "[first_few $oversize]; limit [format {%.0f x %.0f} $group_width $group_height] um" : $figure}]

# Tie connections and open outputs
set tie_faults {}
set output_faults {}
set tied_pins 0
set constant_pins 0
foreach number $numbers {
  set members [dict get $groups $number]
  set tie_nets [dict create]
  set own {}
  dict for {kind inst} $members {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend tie_faults "[$inst getName] drives no net"
      } else {
        dict set tie_nets [$net getName] $net
        lappend own "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {![dict size $tie_nets]} {
    lappend tie_faults "group $number has no tie cell that drives a net"
  }
  dict for {kind inst} $members {
    if {[[$inst getMaster] getName] eq $tie_master} continue
    if {[dict exists $used [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && $net ne "NULL" && [dict exists $tie_nets [$net getName]]} {
          incr constant_pins
          lappend own "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        incr tied_pins
        lappend own $pin
        if {$net eq "NULL"} {
          lappend tie_faults "$pin is unconnected"
        } elseif {![dict exists $tie_nets [$net getName]]} {
          lappend tie_faults "$pin is on [$net getName], not on a tie net of group $number"
        }
      } elseif {$net ne "NULL"} {
        lappend output_faults "$pin drives [$net getName]"
      }
    }
  }
  dict for {net_name net} $tie_nets {
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$pin ni $own} {
        lappend tie_faults "$net_name of group $number also reaches $pin"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend tie_faults "$net_name of group $number also reaches port [$bterm getName]"
    }
  }
}
if {$used_path eq ""} {
  set tie_figure "$tied_pins inputs, each on a tie net of its own group that reaches nothing else"
  set output_figure "no spare output is connected"
} else {
  set tie_figure "$tied_pins inputs of unused spares and $constant_pins constant inputs of used ones,\
    each on a tie net of its own group that reaches nothing else"
  set output_figure "no output of the [expr {[llength $spare_insts] - [dict size $used]}] unused spares is connected"
}
item [expr {![llength $tie_faults]}] "tie connections" \
  [expr {[llength $tie_faults] ? [first_few $tie_faults] : $tie_figure}]
item [expr {![llength $output_faults]}] "open outputs" \
  [expr {[llength $output_faults] ? [first_few $output_faults] : $output_figure}]

# Buckets of the reach's size over the group boxes, for nearest-group searches
set bucket $reach
set origin_x [um [[$block getDieArea] xMin]]
set origin_y [um [[$block getDieArea] yMin]]
proc bucket_of {value origin} {
  expr {int(floor(($value - $origin) / $::bucket))}
}
set bucket_range {}
foreach number $counting {
  lassign $group_box($number) x0 y0 x1 y1
  for {set i [bucket_of $x0 $origin_x]} {$i <= [bucket_of $x1 $origin_x]} {incr i} {
    for {set j [bucket_of $y0 $origin_y]} {$j <= [bucket_of $y1 $origin_y]} {incr j} {
      lappend buckets($i,$j) $number
      if {$bucket_range eq ""} {
        set bucket_range [list $i $j $i $j]
      }
      lassign $bucket_range i0 j0 i1 j1
      set bucket_range [list [expr {min($i0, $i)}] [expr {min($j0, $j)}] [expr {max($i1, $i)}] [expr {max($j1, $j)}]]
    }
  }
}

# Nearest group to a point, as {distance number}, searched in rings of
# buckets until no unseen bucket can hold a nearer box
proc nearest {x y} {
  if {$::bucket_range eq ""} {
    return [list Inf ""]
  }
  set i [bucket_of $x $::origin_x]
  set j [bucket_of $y $::origin_y]
  lassign $::bucket_range i0 j0 i1 j1
  set outermost [expr {max(abs($i - $i0), abs($i - $i1), abs($j - $j0), abs($j - $j1))}]
  set best Inf
  set best_number ""
  for {set ring 0} {$ring <= $outermost} {incr ring} {
    set cells {}
    if {$ring == 0} {
      lappend cells "$i,$j"
    } else {
      for {set d -$ring} {$d <= $ring} {incr d} {
        lappend cells "[expr {$i + $d}],[expr {$j - $ring}]" "[expr {$i + $d}],[expr {$j + $ring}]"
        if {abs($d) < $ring} {
          lappend cells "[expr {$i - $ring}],[expr {$j + $d}]" "[expr {$i + $ring}],[expr {$j + $d}]"
        }
      }
    }
    foreach cell $cells {
      if {![info exists ::buckets($cell)]} continue
      foreach number $::buckets($cell) {
        set distance [distance_to_box $x $y $::group_box($number)]
        if {$distance < $best} {
          set best $distance
          set best_number $number
        }
      }
    }
    if {$best <= $ring * $::bucket} break
  }
  return [list $best $best_number]
}

# Supply nets, against the ordinary cells in the buckets around each group.
# On a floorplan nothing is placed yet, and the level's first ordinary cells
# stand in.
proc supplies {inst} {
  set power {}
  set ground {}
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend [string tolower $type] [expr {$net eq "NULL" ? "(none)" : [$net getName]}]
  }
  list [lsort -unique $power] [lsort -unique $ground]
}

# Cells that the flow added since the last global connection have no supply
# yet, so only connected cells are compared with
foreach inst $ordinary {
  if {[string match *(none)* [supplies $inst]]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set cell "[bucket_of [expr {($x0 + $x1) / 2.0}] $origin_x],[bucket_of [expr {($y0 + $y1) / 2.0}] $origin_y]"
  if {![info exists neighbours($cell)] || [llength $neighbours($cell)] < 4} {
    lappend neighbours($cell) $inst
  }
}
set fallback {}
foreach inst [$block getInsts] {
  if {[llength $fallback] >= 50} break
  set master_name [[$inst getMaster] getName]
  if {$logic($master_name) && ![string match spare_* [$inst getName]] && ![string match *(none)* [supplies $inst]]} {
    lappend fallback $inst
  }
}

set supply_faults {}
set references {}
foreach number $numbers {
  lassign $group_box($number) x0 y0 x1 y1
  set i [bucket_of [expr {($x0 + $x1) / 2.0}] $origin_x]
  set j [bucket_of [expr {($y0 + $y1) / 2.0}] $origin_y]
  set around {}
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      if {[info exists neighbours([expr {$i + $di}],[expr {$j + $dj}])]} {
        lappend around {*}$neighbours([expr {$i + $di}],[expr {$j + $dj}])
      }
    }
  }
  if {![llength $around]} {
    set around $fallback
  }
  set votes [dict create]
  foreach inst $around {
    dict incr votes [supplies $inst]
  }
  set reference ""
  dict for {pair count} $votes {
    if {$reference eq "" || $count > [dict get $votes $reference]} {
      set reference $pair
    }
  }
  if {$reference eq ""} {
    lappend supply_faults "no ordinary cell to compare group $number with"
    continue
  }
  dict for {kind inst} [dict get $groups $number] {
    set pair [supplies $inst]
    if {$pair ne $reference} {
      lappend supply_faults "[$inst getName] is on [join [concat {*}$pair] /], the cells around on [join [concat {*}$reference] /]"
    }
  }
  lappend references [join [concat {*}$reference] /]
}
item [expr {![llength $supply_faults]}] "supply nets" \
  [expr {[llength $supply_faults] ? [first_few $supply_faults] : "every spare on the nets of the cells around it ([join [lsort -unique $references] {, }])"}]

# Coverage of placed cells
set worst ""
set beyond 0
# Cells that the flow added since the last global connection have no supply
# yet, so only connected cells are compared with
foreach inst $ordinary {
  if {[string match *(none)* [supplies $inst]]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  lassign [nearest $x $y] distance number
  if {$distance > $reach} {
    incr beyond
  }
  if {$worst eq "" || $distance > [lindex $worst 0]} {
    set worst [list $distance $number [$inst getName] $x $y]
  }
}
set unplaced_note [expr {$unplaced ? ", $unplaced unplaced cells not judged" : ""}]
if {$worst eq ""} {
  item 1 "coverage of cells" "no placed standard cells besides the spares$unplaced_note, so the rows decide"
} else {
  lassign $worst distance number name x y
  set figure [format "largest distance %.2f um, %s at (%.2f, %.2f) from group %s" $distance $name $x $y $number]
  if {$beyond} {
    set figure "$beyond of [llength $ordinary] cells beyond [format %.0f $reach] um, $figure"
  } else {
    append figure ", [llength $ordinary] cells"
  }
  item [expr {!$beyond}] "coverage of cells" "$figure$unplaced_note"
}

# Coverage of row sites. The largest distance is found by halving: a reach
# leaves a gap exactly when it is under the largest distance.
if {![llength $row_sites]} {
  item 0 "coverage of rows" "no free row sites to judge"
} else {
  set gaps [row_gaps $row_sites $boxes $reach 1]
  set low 0.0
  set die [$block getDieArea]
  set high [expr {hypot([um [$die dx]], [um [$die dy]]) + $reach}]
  while {$high - $low > 0.002} {
    set middle [expr {($low + $high) / 2.0}]
    if {[llength [row_gaps $row_sites $boxes $middle]]} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set farthest [lindex [row_gaps $row_sites $boxes $low] 0]
  if {$farthest eq ""} {
    set figure "every one of $free_sites free sites under a group"
  } else {
    lassign $farthest row x y
    lassign [nearest $x $y] distance number
    set figure [format "largest distance %.2f um, site at (%.2f, %.2f) in %s from group %s, %d free sites" \
      $distance $x $y $row $number $free_sites]
  }
  if {[llength $gaps]} {
    set figure "[llength $gaps] rows with sites beyond [format %.0f $reach] um, $figure"
  }
  item [expr {![llength $gaps]}] "coverage of rows" $figure
}

# Area share
item [expr {$share >= $share_low && $share <= $share_high}] "area share" \
  [format "%.1f um2 of %.1f um2, %.2f%% (%.0f%% to %.0f%%)" $spare_area $cell_area $share $share_low $share_high]

if {[llength $failures]} {
  puts "SPARES FAIL: [join $failures {, }]"
  exit 1
}
puts "SPARES PASS"
