# High-fanout nets as buffer trees, before the resizer's repair
#
# repair_design meets the fanout limit of 8 by peeling groups of loads off
# into a chain: each buffer drives seven loads and the next buffer, so a net
# of 60 loads reached its last load through five buf_1 and buf_2 in series
# (2.2 ns), and the reset through ten. Here each net over the limit is split
# by location into groups of at most eight, a buffer stands at each group's
# centre, and the buffers are grouped again until the driver sees eight
# loads at most. The resizer then sizes the buffers it finds.

source $::env(FLOW_LIB)/clock_arrival.tcl
source $::env(FLOW_LIB)/clock_edit.tcl
source $::env(FLOW_LIB)/control_trees.tcl

set fanout_limit 8
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_4]

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set clocked [lsearch -exact [lmap iterm $loads { [$iterm getMTerm] getSigType }] CLOCK]
  if {[llength $loads] > $fanout_limit && $clocked < 0} {
    lappend nets $net
  }
}

set index 0
set largest 0
foreach net $nets {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set largest [expr {max($largest, [llength $loads])}]
  while {[llength $loads] > $fanout_limit} {
    set next {}
    foreach group [groups_by_location $loads $fanout_limit [ord::microns_to_dbu 100000]] {
      set buffer [odb::dbInst_create $block $master fanout_$index]
      set branch [odb::dbNet_create $block fanout_net_$index]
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
    }
    set loads $next
  }
}
puts "fanout trees: [llength $nets] nets over $fanout_limit loads (largest $largest), $index buffers"
