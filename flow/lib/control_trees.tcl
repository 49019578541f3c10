# Control nets as buffer trees by location, before the resizer's repair
#
# A net is a control net when more than half of its loads are asynchronous
# reset, set or scan enable pins: the resets behind their synchronizers (or
# the partition's reset port), scan_en and test_mode. Each gets a tree of at
# most eight loads a buffer, grouped by location level by level, with the
# groups' boxes growing from the leaves to the root, and its buffers sized
# for their load at the slow corner. The nets are marked dont_touch
# afterwards, so that neither the resizer's repeaters nor hold repair string
# chains along them (release 1.1 had 13 buffers in series below scan_en and
# a delay cell ahead of the reset). The buffers stay free: global_connect
# skips a dont_touch instance, which would leave its supply pins open.

source $::env(FLOW_LIB)/clock_arrival.tcl
source $::env(FLOW_LIB)/clock_edit.tcl

set ::control_pins {RESET_B SET_B SCE}
set ::control_fanout 8
set ::control_extents {160 500 1000}
set ::control_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::control_slew_target 0.3
set ::control_reach 1000

proc control_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# half the perimeter of the box round the pins, in dbu
proc control_extent {iterms} {
  set xs [lmap iterm $iterms { lindex [dbu_point $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [dbu_point $iterm] 1 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Groups of at most size pins whose box stays within extent dbu (half its
# perimeter), seeds taken from the farthest pin inwards as for the data trees
# (groups_by_location bounds the distance from the seed instead)
proc control_groups {iterms size extent} {
  if {![llength $iterms]} { return {} }
  set centre [centre_of $iterms]
  set rest [lmap entry [lsort -integer -decreasing -index 1 \
      [lmap iterm $iterms { list $iterm [manhattan $centre [dbu_point $iterm]] }]] { lindex $entry 0 }]
  set groups {}
  while {[llength $rest]} {
    set seed [dbu_point [lindex $rest 0]]
    set near [lsort -integer -index 1 [lmap iterm $rest { list $iterm [manhattan $seed [dbu_point $iterm]] }]]
    set group {}
    lassign $seed x0 y0
    set x1 $x0; set y1 $y0
    foreach entry $near {
      lassign $entry iterm distance
      if {[llength $group] == $size} break
      lassign [dbu_point $iterm] x y
      set nx0 [expr {min($x0, $x)}]; set nx1 [expr {max($x1, $x)}]
      set ny0 [expr {min($y0, $y)}]; set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 + $ny1 - $ny0 > $extent} continue
      set x0 $nx0; set x1 $nx1; set y0 $ny0; set y1 $ny1
      lappend group $iterm
    }
    lappend groups $group
    set rest [lmap iterm $rest { expr {[lsearch -exact $group $iterm] < 0 ? $iterm : [continue]} }]
  }
  return $groups
}

proc is_control_net {net} {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} { return 0 }
  set loads [control_loads $net]
  if {[llength $loads] <= $::control_fanout} { return 0 }
  set control 0
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] in $::control_pins} { incr control }
  }
  return [expr {2 * $control > [llength $loads]}]
}

set block [ord::get_db_block]
set nets [lmap net [$block getNets] { expr {[is_control_net $net] ? $net : [continue]} }]

set index 0
set buffers {}
foreach net $nets {
  set loads [control_loads $net]
  set count [llength $loads]
  set level 0
  # Levels are added while the driver would see more than eight loads, or
  # its loads and itself spread over more than control_reach um (half the
  # perimeter of their box): at the top, seven tree buffers spread over
  # 1,540 um were one level of eight loads, and their far end came to 0.62
  # ns of slew on the placement estimate behind a buf_16. A group's box may
  # reach 160 um at the leaves, then 500 and 1,000 um (half its perimeter):
  # groups that a seed's reach of 1,500 um bounded left a buf_16 of run 022
  # driving seven buffers over 1,930 um at 0.57 ns once routed. Above the
  # leaves' two levels, groups that no longer halve the count take any
  # reach, so that the tree ends.
  set source [driver_iterm $net]
  while {[llength $loads] > $::control_fanout \
           || ([llength $loads] > 1 && [control_extent [concat $loads $source]] > [ord::microns_to_dbu $::control_reach])} {
    set master [[ord::get_db] findMaster [lindex $::control_sizes [expr {min($level, [llength $::control_sizes] - 1)}]]]
    set extent [ord::microns_to_dbu [lindex $::control_extents [expr {min($level, [llength $::control_extents] - 1)}]]]
    set groups [control_groups $loads $::control_fanout $extent]
    if {$level >= 2 && 2 * [llength $groups] > [llength $loads] + 1} {
      set groups [control_groups $loads $::control_fanout [ord::microns_to_dbu 100000]]
    }
    set next {}
    foreach group $groups {
      set buffer [odb::dbInst_create $block $master control_$index]
      set branch [odb::dbNet_create $block control_net_$index]
      incr index
      $buffer setLocation {*}[centre_of $group]
      $buffer setPlacementStatus PLACED
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      lappend next [$buffer findITerm A]
      lappend buffers $buffer
    }
    set loads $next
    incr level
  }
  puts "control tree: [$net getName], $count loads, $level levels"
}

# A root that is a logic gate gets a buffer beside it for the tree's top
# level: at the top, each reset synchronizer's test-mode bypass (a nand2_2)
# drove seven tree buffers spread over 1,540 um at 1.6 ns of slew once routed
# (run 022).
set roots 0
foreach net $nets {
  set driver [driver_iterm $net]
  if {$driver eq "" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::control_sizes 2]] control_root_$roots]
  set branch [odb::dbNet_create $block control_root_net_$roots]
  incr roots
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  foreach iterm [control_loads $net] {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm X] connect $branch
  [$buffer findITerm A] connect $net
  lappend buffers $buffer
}

# Sizes for the load, the root's buffer too: up one size while the slew at
# any load is over the target. The port's input buffer comes as
# sg13g2_buf_1, which drove scan_en's top level with 0.53 pF and 3.3 ns of
# slew once routed, and the reset's sg13g2_buf_2 drove 0.68 pF, so a root
# buffer starts at sg13g2_buf_8.
foreach net $nets {
  set driver [driver_iterm $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  if {[lsearch -exact $::control_sizes [[[$driver getInst] getMaster] getName]] < 2} {
    [$driver getInst] swapMaster [[ord::get_db] findMaster [lindex $::control_sizes 2]]
  }
  lappend buffers [$driver getInst]
}
estimate_parasitics -placement
for {set pass 0} {$pass < 3} {incr pass} {
  set resized 0
  foreach buffer $buffers {
    set output [$buffer findITerm X]
    set worst 0.0
    foreach iterm [sink_iterms [$output getNet]] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set size [lsearch -exact $::control_sizes [[$buffer getMaster] getName]]
    if {$worst > $::control_slew_target && $size < [llength $::control_sizes] - 1} {
      $buffer swapMaster [[ord::get_db] findMaster [lindex $::control_sizes [expr {$size + 1}]]]
      incr resized
    }
  }
  if {!$resized} break
  estimate_parasitics -placement
}

foreach net $nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set input [$driver findITerm A]
      if {[string match sg13g2_buf_* [[$driver getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL" \
            && [llength [[$input getNet] getBTerms]]} {
        [$input getNet] setDoNotTouch 1
      }
    }
  }
}
foreach buffer $buffers {
  [[$buffer findITerm X] getNet] setDoNotTouch 1
}
puts "control trees: [llength $nets] nets, $index buffers, $roots root buffers beside logic gates"
