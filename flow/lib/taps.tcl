# Supply taps from the chip's TopMetal2 grid, recorded as points on this
# level's TopMetal1 straps for the sign-off configuration's power.sources

# Centre, in um, of the TopMetal1 strap of a net nearest to x that reaches y
proc nearest_strap {net_name x y} {
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set net [[ord::get_db_block] findNet $net_name]
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {$y < [ord::dbu_to_microns [$box yMin]] || $y > [ord::dbu_to_microns [$box yMax]]} continue
      set center [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$best eq "" || abs($center - $x) < abs($best - $x)} {
        set best $center
      }
    }
  }
  if {$best eq ""} {
    error "no TopMetal1 strap of $net_name reaches y = $y"
  }
  return $best
}

# Each tap is {net x y}; the file holds one sources line per net
proc record_taps {taps path} {
  set points [dict create]
  foreach tap $taps {
    lassign $tap net_name x y
    set center [nearest_strap $net_name $x $y]
    dict lappend points $net_name [format {["TopMetal1", %.2f, %.2f]} $center $y]
  }
  set file [open $path w]
  dict for {net_name entries} $points {
    puts $file "sources.$net_name = \[[join $entries {, }]\]"
  }
  close $file
  puts "taps recorded in $path"
}

# A hardened block's TopMetal1 supply straps, one x range (dbu) per strap
proc partition_straps {partition pin} {
  set ranges {}
  foreach iterm [$partition getITerms] {
    if {[[$iterm getMTerm] getName] ne $pin} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape shape_layer box
      if {[$shape_layer getName] ne "TopMetal1"} continue
      set range [list [$box xMin] [$box xMax]]
      if {$range ni $ranges} { lappend ranges $range }
    }
  }
  return [lsort -integer -index 0 $ranges]
}

# The partition's VDD_SW and VSS straps continue to the north edge, where the
# chip's grid meets them, on a short TopMetal1 joint of this level
proc north_joints {block partition} {
  set top_metal [[ord::get_db_tech] findLayer TopMetal1]
  set die [$block getDieArea]
  set joint [ord::microns_to_dbu 1.64]
  set partition_top [[$partition getBBox] yMax]
  foreach {net_name pin} {VDD_SW VDD VSS VSS} {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach range [partition_straps $partition $pin] {
      lassign $range x1 x2
      odb::dbSBox_create $swire $top_metal $x1 [expr {$partition_top - $joint}] $x2 [$die yMax] STRIPE
    }
  }
}

# North taps of VDD_SW and VSS, at a sixth, a half and five sixths of the
# core's width, 1 um inside the die
proc north_taps {block} {
  set core [$block getCoreArea]
  set width [ord::dbu_to_microns [$core dx]]
  set left [ord::dbu_to_microns [$core xMin]]
  set north [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] - 1.0}]
  set taps {}
  foreach net {VDD_SW VSS} {
    foreach fraction {0.1667 0.5 0.8333} {
      lappend taps [list $net [expr {$left + $fraction * $width}] $north]
    }
  }
  return $taps
}

# Each tap is also a pin of its net, a strap's width square on TopMetal1
proc tap_pins {block taps strap_width} {
  set top_metal [[ord::get_db_tech] findLayer TopMetal1]
  set die [$block getDieArea]
  set size [ord::microns_to_dbu $strap_width]
  foreach tap $taps {
    lassign $tap net_name x y
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
      $bterm setSpecial
    }
    lassign [nearest_strap $net_name $x $y] center
    set x1 [expr {[ord::microns_to_dbu $center] - $size / 2}]
    set y1 [expr {min([ord::microns_to_dbu $y] - $size / 2, [$die yMax] - $size)}]
    set y1 [expr {max($y1, [$die yMin])}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal $x1 $y1 [expr {$x1 + $size}] [expr {$y1 + $size}]
    $bpin setPlacementStatus FIRM
  }
}
