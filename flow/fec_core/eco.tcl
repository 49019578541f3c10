# fec_core ECO: one round on the routed partition

# Clock buffers over Liberty's fanout limit of 8. With trunk buffers every
# 500 um the tree builder gives a compact gated group no branch buffers, so
# the root of the group drives up to 32 leaf buffers, past the fanout limit
# and the clock slew limit. The loads are split in groups of at most eight
# by position, and each further group gets a copy of the buffer beside the
# first, on the same input net. New buffers at the groups' centres instead
# left 20 port registers up to 0.75 ns after the mean.
proc eco_edits {} {
  set block [ord::get_db_block]
  set touched {}
  set index 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= 8} continue

    # groups along the longer side of the loads' box
    set points [lmap iterm $loads { list $iterm {*}[[$iterm getInst] getLocation] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set groups [expr {([llength $points] + 7) / 8}]
    set size [expr {([llength $points] + $groups - 1) / $groups}]
    set source [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    for {set first $size} {$first < [llength $points]} {incr first $size} {
      set group [lrange $points $first [expr {$first + $size - 1}]]
      set buffer [odb::dbInst_create $block [$inst getMaster] eco_clkbuf_$index]
      set branch [odb::dbNet_create $block eco_clknet_$index]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $branch
      }
      lappend touched [$branch getName]
      incr index
    }
    lappend touched [$net getName] [$source getName]
    puts "ECO: [$inst getName] drove [llength $loads] clock loads, now $groups copies"
  }

  # Registers left on a trunk net far from its buffer (up to 550 um, 0.4 ns
  # of clock slew at the typical corner) move to the nearest leaf net of the
  # same tree that has room under the fanout limit
  set stray 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_clk_regs [$net getName]] \
          || [string match clknet_leaf_* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) < [ord::microns_to_dbu 150]} continue
      set best ""
      foreach leaf [$block getNets] {
        if {![string match clknet_leaf_*_clk_regs [$leaf getName]] || [llength [$leaf getITerms]] > 8} continue
        foreach other [$leaf getITerms] {
          if {![$other isOutputSignal]} continue
          lassign [[$other getInst] getLocation] lx ly
          set distance [expr {abs($x - $lx) + abs($y - $ly)}]
          if {$best eq "" || $distance < [lindex $best 1]} { set best [list $leaf $distance] }
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect [lindex $best 0]
      lappend touched [$net getName] [[lindex $best 0] getName]
      incr stray
      puts "ECO: [[$iterm getInst] getName] moved from [$net getName] to [[lindex $best 0] getName],\
        [format %.0f [ord::dbu_to_microns [lindex $best 1]]] um from its buffer"
    }
  }
  puts "ECO: $stray registers moved off trunk nets"
  global_connect
  return [lsort -unique $touched]
}

source $::env(FLOW_LIB)/eco_round.tcl
