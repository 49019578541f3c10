# fec_top before the first global placement: the cells at the partition's pins
#
# The partition's budgets leave the strip 1.0 to 1.5 ns from a register to a
# partition input and 1.2 to 2.0 ns from a partition output through its clamp
# to the capturing register. Left to the placer, clamps and launching registers sat
# up to a millimetre from their pins. Each clamp now goes under the pin that
# it clamps, with the gates and the register after it where each drives only
# the next, and each cell that drives a partition input goes under that pin.
# They stay fixed through both global placements, so that the chains are
# stitched around them, and port_buffers.tcl releases them.

set block [ord::get_db_block]
set partition [$block findInst u_core]

# The strip's rows from the top down, each with the spans already taken.
# Hooks run inside a procedure, so what the procedures share is global.
set ::boundary_site [ord::microns_to_dbu 0.48]
set ::boundary_left [[$block getCoreArea] xMin]
set ::boundary_rows [lsort -integer -decreasing -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
set ::boundary_taken [dict create]

proc single_load {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a buffer on a top-level input drives its pin from the port and stays there
proc from_port {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

# Fix the cell on the free sites nearest x, in the given row of the strip
# or else in the rows below it
proc place_at {inst x row_index} {
  set site $::boundary_site
  set width [expr {([[$inst getMaster] getWidth] + $site - 1) / $site * $site}]
  set start [expr {$::boundary_left + (($x - $width / 2 - $::boundary_left) / $site) * $site}]
  for {set index $row_index} {$index < [llength $::boundary_rows]} {incr index} {
    set y [lindex $::boundary_rows $index]
    set spans [expr {[dict exists $::boundary_taken $y] ? [dict get $::boundary_taken $y] : {}}]
    foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set left [expr {$start + $offset * $width}]
      set right [expr {$left + $width}]
      set free 1
      foreach span $spans {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        dict lappend ::boundary_taken $y [list $left $right]
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "boundary: no free sites for [$inst getName]"
}

set clamps 0
set others 0
foreach iterm [$partition getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

  if {[$iterm isOutputSignal]} {
    # the clamp, then the cells up to the capturing register
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $partition || ![string match *clamp* [$inst getName]]} continue
      place_at $inst $x 0
      incr clamps
      set next [single_load [output_of $inst]]
      for {set depth 0} {$next ne "" && $depth < 3} {incr depth} {
        set cell [$next getInst]
        if {[$cell getPlacementStatus] eq "FIRM" || [$cell isBlock]} break
        place_at $cell $x 1
        incr others
        if {[[$cell getMaster] isSequential]} break
        set next [single_load [output_of $cell]]
      }
    }
  } else {
    # the cell that drives this input
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {$inst eq $partition || ![$driver isOutputSignal] || [from_port $inst]} continue
      if {[$inst getPlacementStatus] eq "FIRM"} continue
      place_at $inst $x 1
      incr others
    }
  }
}
puts "boundary: $clamps clamps and $others other cells fixed under the partition's pins"
