# Edits of a built clock tree, for the post-tree hooks and the ECO stage

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# loads of a net, scan data inputs aside
proc sink_iterms {net} {
  return [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" ? $iterm : [continue]}
  }]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre_of {iterms} {
  set xs [lmap iterm $iterms { lindex [dbu_point $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [dbu_point $iterm] 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A clock pin may change branch only if buffers alone lie between it and the
# clock port: a register behind a clock gate keeps its gate
proc ungated {iterm} {
  set net [$iterm getNet]
  while {[$net getBTerms] eq ""} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Groups of at most size pins, each within span (dbu) of its seed, seeds
# taken from the farthest pin inwards so that stragglers get groups first
proc groups_by_location {iterms size span} {
  if {![llength $iterms]} { return {} }
  set centre [centre_of $iterms]
  set rest [lmap entry [lsort -integer -decreasing -index 1 \
      [lmap iterm $iterms { list $iterm [manhattan $centre [dbu_point $iterm]] }]] { lindex $entry 0 }]
  set groups {}
  while {[llength $rest]} {
    set seed [dbu_point [lindex $rest 0]]
    set near [lsort -integer -index 1 [lmap iterm $rest { list $iterm [manhattan $seed [dbu_point $iterm]] }]]
    set group {}
    foreach entry $near {
      lassign $entry iterm distance
      if {[llength $group] == $size || $distance > $span} break
      lappend group $iterm
    }
    lappend groups $group
    set rest [lmap iterm $rest { expr {[lsearch -exact $group $iterm] < 0 ? $iterm : [continue]} }]
  }
  return $groups
}

# A buffer of its own for some clock sinks, fed from the given net and placed
# at the sinks' centre; returns the new net
proc clock_buffer {source sinks name master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set branch [odb::dbNet_create $block clknet_$name]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $branch
  $buffer setLocation {*}[centre_of $sinks]
  $buffer setPlacementStatus PLACED
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $branch
  }
  return $branch
}

# Clock buffers left without loads go, up the chain
proc remove_unloaded {net} {
  set removed {}
  while {$net ne "NULL" && [llength [sink_iterms $net]] == 0 && [$net getBTerms] eq ""} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  return [list $removed $net]
}

# Nearest leaf of the register tree with room under the fanout limit
proc nearest_leaf {point} {
  set best ""
  foreach leaf [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_*_clk_regs [$leaf getName]] || [llength [$leaf getITerms]] > 8} continue
    set driver [driver_iterm $leaf]
    if {$driver eq ""} continue
    set gap [manhattan $point [dbu_point $driver]]
    if {$best eq "" || $gap < [lindex $best 1]} { set best [list $leaf $gap] }
  }
  return $best
}

# Clock sinks below each net that a buffer drives, through buffers and clock
# gates: a wire added to a net high in the tree moves every sink below it
proc clock_through {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} { return [$inst findITerm X] }
  if {[string match sg13g2_*lgcp_* $master]} { return [$inst findITerm GCLK] }
  return NULL
}
proc cone_sizes {} {
  set cones [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set output [clock_through $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    cone_size [$output getNet] cones
  }
  return $cones
}
proc cone_size {net cones_name} {
  upvar 1 $cones_name cones
  set name [$net getName]
  if {[dict exists $cones $name]} { return [dict get $cones $name] }
  dict set cones $name 0
  set count 0
  foreach iterm [sink_iterms $net] {
    set output [clock_through [$iterm getInst]]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      incr count [cone_size [$output getNet] cones]
    } else {
      incr count
    }
  }
  dict set cones $name $count
  return $count
}

# Ungated tree nets with room for one more load whose slow arrival lies
# within below and above (s) of the target, each with its arrival and the
# points of its pins, along which its wire runs; with max_cone, only nets
# with at most that many clock sinks below them
proc tree_taps {target below above {max_cone 0}} {
  set taps {}
  if {$max_cone > 0} { set cones [cone_sizes] }
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set pin [sta::find_pin [$inst getName]/X]
    if {![sta::is_clock $pin] || ![ungated $output]} continue
    set net [$output getNet]
    if {[llength [$net getITerms]] > 8} continue
    if {$max_cone > 0 && [dict exists $cones [$net getName]] && [dict get $cones [$net getName]] > $max_cone} continue
    set arrival [clock_arrival $pin slow]
    if {$arrival eq "" || $arrival > $target + $above || $arrival < $target - $below} continue
    lappend taps [list $net [lmap iterm [$net getITerms] { dbu_point $iterm }] $arrival]
  }
  return $taps
}

# the pin of a tap nearest a point, and its distance
proc tap_point {points point} {
  set nearest ""
  foreach at $points {
    set distance [manhattan $at $point]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $at $distance]
    }
  }
  return $nearest
}
