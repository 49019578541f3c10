# fec_top before global routing: antenna diodes at the partition's edge
#
# OpenROAD's abstract of the partition has no antenna values, so the top's
# check_antennas passes nets across its edge that break the rule in the GDS
# ('signoff help closing', ihp-sg13g2). Each of the partition's inputs gets a
# sg13g2_antennanp on the strip's side, under the pin, and each gate that one
# of its outputs drives gets one beside it, each on the same net. They go on
# free sites, and detailed placement then confirms them.
#
# The top's PRE_GLOBAL_ROUTE_TCL is this file, in place of the shared
# route_adjust.tcl, which it sources first. Hooks run inside a procedure, so
# what the procedures below share is in ::.

source $::env(FLOW_LIB)/route_adjust.tcl

set ::diode_block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$::diode_master eq "NULL"} {
  error "boundary diodes: no sg13g2_antennanp in the libraries"
}

# the partition, by its master
set partitions {}
foreach inst [$::diode_block getInsts] {
  if {[[$inst getMaster] getName] eq "fec_core"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 1} {
  error "boundary diodes: [llength $partitions] instances of fec_core, expected one"
}
set ::diode_partition [lindex $partitions 0]

# Free sites, row by row: each row's y with its orientation, site grid and
# extent, and the spans that cells take
set ::diode_rows {}
set ::diode_taken [dict create]
foreach row [$::diode_block getRows] {
  set box [$row getBBox]
  lappend ::diode_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
foreach inst [$::diode_block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach row $::diode_rows {
    lassign $row y0 y1
    if {[$box yMin] < $y1 && [$box yMax] > $y0} {
      dict lappend ::diode_taken $y0 [list [$box xMin] [$box xMax]]
    }
  }
}

# The nearest free spot in a row for a cell of the given width, on the
# row's site grid: a list of x and distance from x, or empty
proc diode_spot_in_row {row x width} {
  lassign $row y0 y1 left right site
  set spans [expr {[dict exists $::diode_taken $y0] ? [lsort -integer -index 0 [dict get $::diode_taken $y0]] : {}}]
  set best {}
  set gap_left $left
  foreach span [concat $spans [list [list $right $right]]] {
    lassign $span span_left span_right
    # the gap from gap_left to span_left, with its first and last site
    set first [expr {$left + (($gap_left - $left + $site - 1) / $site) * $site}]
    set last [expr {$left + (($span_left - $width - $left) / $site) * $site}]
    if {$last >= $first} {
      set want [expr {$left + round(double($x - $width / 2 - $left) / $site) * $site}]
      set spot [expr {min(max($want, $first), $last)}]
      set distance [expr {abs($spot + $width / 2 - $x)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $spot $distance]
      }
    }
    set gap_left [expr {max($gap_left, $span_right)}]
  }
  return $best
}

# Place the diode on the free spot nearest the point, in any row
proc diode_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $::diode_rows {
    lassign $row y0 y1
    set rise [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$best ne "" && $rise >= [lindex $best 0]} continue
    set spot [diode_spot_in_row $row $x $width]
    if {$spot eq ""} continue
    set distance [expr {$rise + [lindex $spot 1]}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $spot 0] $row]
    }
  }
  if {$best eq ""} {
    error "boundary diodes: no free site for [$inst getName]"
  }
  lassign $best distance left row
  lassign $row y0 y1 - - - orient
  $inst setOrient $orient
  $inst setLocation $left $y0
  $inst setPlacementStatus PLACED
  dict lappend ::diode_taken $y0 [list $left [expr {$left + $width}]]
  return $distance
}

proc diode_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new diode on the net, at the point
proc diode_add {net x y} {
  set name boundary_diode_$::diode_count
  if {[$::diode_block findInst $name] ne "NULL"} {
    error "boundary diodes: $name exists already"
  }
  set inst [odb::dbInst_create $::diode_block $::diode_master $name]
  [$inst findITerm A] connect $net
  set distance [diode_place $inst $x $y]
  set ::diode_farthest [expr {max($::diode_farthest, $distance)}]
  incr ::diode_count
}

proc diode_is_supply {net} {
  return [expr {[$net getSigType] in {POWER GROUND}}]
}

set ::diode_count 0
set ::diode_farthest 0
set inputs 0
set loads 0
set to_ports 0
foreach iterm [$::diode_partition getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [diode_is_supply $net]} continue
  set io [[$iterm getMTerm] getIoType]
  if {$io eq "INPUT"} {
    # under the pin, on the strip's side
    lassign [diode_center $iterm] x y
    diode_add $net $x $y
    incr inputs
  } elseif {$io eq "OUTPUT"} {
    # beside each gate that the output drives, one for each cell
    set done {}
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $::diode_partition || [$inst isBlock] || $inst in $done} continue
      if {[[$load getMTerm] getIoType] ne "INPUT"} continue
      lappend done $inst
      lassign [diode_center $load] x y
      diode_add $net $x $y
      incr loads
    }
    if {[llength [$net getBTerms]]} {
      incr to_ports
    }
  }
}

global_connect
detailed_placement
puts [format "boundary diodes: %d, %d at the partition's inputs and %d at gates that its outputs drive\
  (%d outputs also reach a port), farthest %.1f um from its pin" \
  $::diode_count $inputs $loads $to_ports [ord::dbu_to_microns $::diode_farthest]]
