# fec_core after the clock tree

source $::env(FLOW_LIB)/resource_sdc.tcl
set_propagated_clock [all_clocks]

source $::env(FLOW_LIB)/clock_arrival.tcl
source $::env(FLOW_LIB)/clock_edit.tcl

set block [ord::get_db_block]
set ::buffer_delay 0.16e-9

# Tree buffers displaced from their loads
# The builder sets some branch buffers over an SRAM row, and legalization
# then moves them to the nearest free row: one drove its four leaf buffers
# from 670 um away and came out 0.77 ns late once routed. Each buffer of the
# register tree that lies over 50 um outside its loads' box moves to the
# nearest point of that box, leaves first so that parents see their children
# where they end up; where that point lies on a macro, onto the load nearest
# to it. Moving onto a load instead, as release 1.1's first layout did, took
# the root buffer onto one of its two children 1.3 mm from the other: the
# half of the registers behind that child came about 0.3 ns late at the slow
# corner, and the partition's port skew read 0.67 ns against 0.5.
#
# The builder's dummy loads (clkload*) stand beside their buffer wherever
# legalization put it, so they do not count in the box, and they move with
# their buffer. Counted, a dummy kept clkbuf_7_115__f_clk_regs 546 um north of
# its three leaf buffers, and the branch under it, which ran north and south
# four times, clocked u_rs_dec/u_solve's registers 0.85 ns after the mean
# at the slow corner (global route): the hold repair then put six delay cells
# on one of their logic paths, the partition's worst setup path in run 018
# (+0.171 ns at the slow corner).
proc dummy_load {iterm} {
  return [string match clkload* [[$iterm getInst] getName]]
}
proc on_macro {point} {
  lassign $point x y
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}
set tree_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_clk_regs [$inst getName]]} continue
  set depth 0
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [set driver [driver_iterm $net]] ne ""} {
    incr depth
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lappend tree_buffers [list $inst $depth]
}
set displaced 0
foreach entry [lsort -integer -decreasing -index 1 $tree_buffers] {
  set inst [lindex $entry 0]
  set sinks [sink_iterms [[$inst findITerm X] getNet]]
  set loads [lmap iterm $sinks { expr {[dummy_load $iterm] ? [continue] : $iterm} }]
  set dummies [lmap iterm $sinks { expr {[dummy_load $iterm] ? [$iterm getInst] : [continue]} }]
  set driver [driver_iterm [[$inst findITerm A] getNet]]
  if {![llength $loads] || $driver eq ""} continue
  set xs [lmap iterm $loads { lindex [dbu_point $iterm] 0 }]
  set ys [lmap iterm $loads { lindex [dbu_point $iterm] 1 }]
  lassign [$inst getLocation] x y
  set outside [expr {max([tcl::mathfunc::min {*}$xs] - $x, 0, $x - [tcl::mathfunc::max {*}$xs]) \
    + max([tcl::mathfunc::min {*}$ys] - $y, 0, $y - [tcl::mathfunc::max {*}$ys])}]
  if {$outside <= [ord::microns_to_dbu 50]} continue
  set to [list [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
    [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]]
  set where "to the nearest point of their box"
  if {[on_macro $to]} {
    set nearest [lindex [lsort -integer -index 1 [lmap iterm $loads { list $iterm [manhattan $to [dbu_point $iterm]] }]] 0 0]
    set to [[$nearest getInst] getLocation]
    set where "beside [[$nearest getInst] getName] (the box's point lies on a macro)"
  }
  $inst setLocation {*}$to
  foreach dummy $dummies { $dummy setLocation {*}$to }
  incr displaced
  puts [format "tree buffer %s: %.0f um outside its loads, moved %s" [$inst getName] \
    [ord::dbu_to_microns $outside] $where]
}
puts "tree buffers moved to their loads: $displaced"
if {$displaced} {
  detailed_placement
}

# Tree nets over the fanout limit of 8. With trunk buffers every 500 um the
# builder gives a compact gated group no branch buffers, so its root drove up
# to 32 leaf buffers. The loads are split by position, and each further group
# gets a copy of the buffer beside the first, on the same input net.
set split 0
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK" || [llength [sink_iterms $net]] <= 8} continue
  set groups [groups_by_location [sink_iterms $net] 8 [ord::microns_to_dbu 10000]]
  set source [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  foreach group [lrange $groups 1 end] {
    set branch [clock_buffer $source $group split_$split [$inst getMaster]]
    set copy [[driver_iterm $branch] getInst]
    $copy setLocation $x $y
    incr split
  }
  puts "clock fanout: [$inst getName] drove [llength [lindex $groups 0]] plus [expr {[llength $groups] - 1}] groups"
}

# Registers left on a trunk net far from its buffer (up to 550 um, 0.4 ns of
# clock slew at the typical corner) move to the nearest leaf net of the same
# tree that has room under the fanout limit
set stray 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_clk_regs [$net getName]] \
        || [string match clknet_leaf_* [$net getName]]} continue
  set driver [driver_iterm $net]
  if {$driver eq ""} continue
  set origin [dbu_point $driver]
  foreach iterm [sink_iterms $net] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    if {[manhattan $origin [dbu_point $iterm]] < [ord::microns_to_dbu 150]} continue
    set best [nearest_leaf [dbu_point $iterm]]
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect [lindex $best 0]
    incr stray
  }
}
puts "clock strays: $stray registers moved from trunk nets to leaves"
estimate_parasitics -placement

# Each group of clock pins hangs on a buffer of its own, fed from the
# nearest tree net (by the nearest of its pins) whose arrival, with the buffer and the wire to the group,
# puts the group between lead_min and lead_max before the mean register.
# Failing that, the net that comes nearest the window. A tap beyond tap_reach
# must come 100 ps nearer to be taken: a macro fed over 2 mm came 0.14 ns
# later than the wire's linear term at the slow corner and on time at the
# fast one, and then missed hold at its inputs by 0.43 ns.
#
# No tap is taken on a net with more than max_cone clock sinks below it: in
# release 1.1's first layout an SRAM's buffer hung on the register tree's
# root net 521 um away, and the ECO stage, mending that macro's clock slew,
# moved its buffer to the macro and so ran 0.6 mm more wire on the root net.
# A buffer at the tap that drives more than repeat_reach um of wire gets a
# second one at the group: sg13g2_buf_8 gave 0.50 ns of slew at the slow
# corner over 624 um (0.31 pF of wire) into one SRAM.
set ::wire_delay 0.25e-12
set ::wire_delay_square 3.0e-17
set ::tap_reach 600
set ::repeat_reach 300
set ::max_cone 500
proc hang_groups {groups lead_min lead_max name at_tap} {
  set mean [mean_register_arrival slow]
  set early [expr {$mean - $lead_max}]
  set late [expr {$mean - $lead_min}]
  set taps [tree_taps [expr {$late - $::buffer_delay}] [expr {$lead_max - $lead_min + 1.0e-9}] 0.10e-9 $::max_cone]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set index 0
  foreach group $groups {
    set centre [centre_of $group]
    set best ""
    foreach tap $taps {
      lassign $tap net points arrival
      lassign [tap_point $points $centre] point distance
      set length [ord::dbu_to_microns $distance]
      set at [expr {$arrival + $::buffer_delay + $::wire_delay * $length + $::wire_delay_square * $length * $length}]
      if {$at_tap && $length > $::repeat_reach} { set at [expr {$at + $::buffer_delay}] }
      set error [expr {$at < $early ? $early - $at : ($at > $late ? $at - $late : 0.0)}]
      set score [expr {$error * 1e12 * 10000 + $length + ($length > $::tap_reach ? 1e6 : 0)}]
      if {$best eq "" || $score < [lindex $best 1]} { set best [list $tap $score $distance $at $point] }
    }
    if {$best eq ""} {
      error "$name: no tree net for group $index"
    }
    lassign $best tap score distance at point
    set source [lindex $tap 0]
    set taps [lsearch -all -inline -not -exact -index 0 $taps $source]
    set leaves [lsort -unique [lmap iterm $group { $iterm getNet }]]
    set branch [clock_buffer $source $group ${name}_$index $master]
    set repeated ""
    if {$at_tap && [ord::dbu_to_microns $distance] > $::repeat_reach} {
      # the buffer at the group stays; one more at the tap drives the wire
      set head [clock_buffer $source [list [[[driver_iterm $branch] getInst] findITerm A]] ${name}_${index}_tap $master]
      [[driver_iterm $head] getInst] setLocation {*}$point
      set repeated ", with a second buffer at the group"
    } elseif {$at_tap} {
      [[driver_iterm $branch] getInst] setLocation {*}$point
    }
    foreach leaf $leaves { remove_unloaded $leaf }
    puts "$name $index: [llength $group] pins from [$source getName], [format %.0f [ord::dbu_to_microns $distance]] um away,\
      estimated [format %+.3f [expr {($at - $mean) * 1e9}]] ns from the mean$repeated"
    incr index
  }
  estimate_parasitics -placement
}

# SRAM clocks. Each macro hangs on the register tree 0.25 to 0.6 ns before the
# mean register, so that its reads gain that time; the write side has over
# 2 ns, and the inputs' hold time of up to 1.3 ns gains too. A read takes
# 7.6 ns from clock to output at the slow corner, so the read registers' own
# skew eats into the 8.7 ns period directly. The buffer stands at the tree
# net and drives the wire to the macro.
set macros [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  dict lappend macros $name [[$block findInst $name] findITerm $pin]
}
hang_groups [dict values $macros] 0.25e-9 0.60e-9 sram 1

# Port registers that the tree put over port_spread from the mean, at the
# slow or the fast corner, hang on branches of their own at the mean. Clock
# gates on port paths stay where the tree put them, early by their subtree.
set port_spread 0.25
set means [dict create]
foreach corner {slow fast} {
  dict set means $corner [mean_register_arrival $corner]
}
set data_inputs [get_ports -filter "direction == input"]
# The reset port counts: its recovery and removal endpoints are port paths too.
set data_inputs [lmap port $data_inputs {
  expr {[get_full_name $port] in {clk test_mode scan_en} || [string match scan_* [get_full_name $port]] ? [continue] : $port}
}]
set port_pins [concat [get_fanin -to [all_outputs] -flat -startpoints_only] \
  [get_fanout -from $data_inputs -flat -endpoints_only]]
set strays {}
set port_registers {}
foreach pin $port_pins {
  if {[$pin is_top_level_port]} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[lsearch -exact $port_registers [$inst getName]] < 0} { lappend port_registers [$inst getName] }
  set worst 0.0
  foreach corner {slow fast} {
    set arrival [clock_arrival [sta::find_pin [$inst getName]/CLK] $corner]
    if {$arrival eq ""} continue
    set worst [expr {max($worst, abs($arrival - [dict get $means $corner]) * 1e9)}]
  }
  if {$worst <= $port_spread} continue
  if {![ungated $clock]} {
    puts "port registers: [$inst getName] is [format %.3f $worst] ns from the mean behind a clock gate and stays"
    continue
  }
  if {[lsearch -exact $strays $clock] < 0} { lappend strays $clock }
}
puts "port registers: [llength $strays] over $port_spread ns from the mean"
hang_groups [groups_by_location $strays 8 [ord::microns_to_dbu 100]] -0.10e-9 0.10e-9 port 0

# Register clock pins far from their leaf buffer get a buffer at each group
# of them, at most eight within 120 um, fed from the leaf
set clock_slew_target 0.12
set far [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  if {[get_property $pin slew_max] <= $clock_slew_target} continue
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  dict lappend far [[$iterm getNet] getName] $iterm
}
set index 0
dict for {name sinks} $far {
  set net [$block findNet $name]
  foreach group [groups_by_location $sinks 8 [ord::microns_to_dbu 120]] {
    clock_buffer $net $group far_$index [[ord::get_db] findMaster sg13g2_buf_8]
    incr index
  }
}
puts "far clock sinks: [llength [concat {*}[dict values $far]]] pins on [dict size $far] nets, $index buffers"
estimate_parasitics -placement

# arrivals before repair
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_skew >> $::env(REPORTS_DIR)/4_clock_latency.rpt

# chains by leaf net before hold repair, and the estimate again for the
# rewired scan inputs (the resizer stops on stale parasitics)
reorder_scan_chains 8
estimate_parasitics -placement

# setup and hold repair against the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Port registers and SRAM clocks against the mean, every corner
set report [open $::env(REPORTS_DIR)/4_port_registers.rpt w]
foreach corner $::env(CORNERS) {
  set mean [mean_register_arrival $corner]
  puts $report "corner $corner: mean register arrival [format %.3f [expr {$mean * 1e9}]] ns"
  foreach name $port_registers {
    set arrival [clock_arrival [sta::find_pin $name/CLK] $corner]
    if {$arrival eq ""} continue
    puts $report [format "  %-60s %7.3f %+7.3f" $name/CLK [expr {$arrival * 1e9}] [expr {($arrival - $mean) * 1e9}]]
  }
  foreach entry $::sram_clock_pins {
    lassign $entry name pin
    set arrival [clock_arrival [sta::find_pin $name/$pin] $corner]
    puts $report [format "  %-60s %7.3f %+7.3f" $name/$pin [expr {$arrival * 1e9}] [expr {($arrival - $mean) * 1e9}]]
  }
}
close $report

report_checks -path_delay max -to [get_ports dec_*] -corner slow -format full_clock_expanded > $::env(REPORTS_DIR)/4_decisions.rpt
report_checks -path_delay max -from [get_cells -hier -filter "ref_name =~ RM_IHPSG13_*"] -corner slow \
  -group_path_count 5 > $::env(REPORTS_DIR)/4_sram_reads.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
