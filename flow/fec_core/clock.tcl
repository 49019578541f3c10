# fec_core after the clock tree

source $::env(FLOW_LIB)/resource_sdc.tcl
set_propagated_clock [all_clocks]

# Clock arrival (s) of a rise at a register's clock pin, latest path, one corner
proc clock_arrival {pin corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> path_corner] || $path_corner ne $corner} continue
    # unreached tags carry an infinite or undefined arrival
    set arrival [$path arrival]
    if {[catch {expr {abs($arrival) < 1e-6}} finite] || !$finite} continue
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

# Mean arrival over the registers, macros left out as sign-off leaves them out
proc mean_register_arrival {corner} {
  # arrivals exist only once the timer has searched
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} continue
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

proc dbu_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock pin may move to the early branch only if buffers alone lie between
# it and the clock port: a register behind a clock gate keeps its gate
proc ungated {iterm} {
  set net [$iterm getNet]
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Early branch for the port registers (design review R4). The dec_* budget
# counts from the partition's clock pin, so dec_out's port register, ts_out's
# output registers and the BIST status registers are taken off their leaves
# and hung, at most eight a buffer, from the tree net nearest them that
# arrives early enough. Sign-off holds every register on a port path within
# 0.5 ns of the mean, which bounds how early the branch may be.
set block [ord::get_db_block]
set early_lead 0.42e-9
set buffer_delay 0.16e-9
set mean [mean_register_arrival slow]

set early_ports [get_ports {dec_* ts_tvalid ts_tdata* ts_tlast ts_tid* ts_tuser bist_done bist_fail*}]
set early_sinks {}
foreach pin [get_fanin -to $early_ports -flat -startpoints_only] {
  if {[$pin is_top_level_port]} continue
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  if {[ungated $iterm]} {
    lappend early_sinks $iterm
  } else {
    puts "early branch: [get_full_name $pin] is gated and stays on its leaf"
  }
}

# groups of at most eight, in order along the south edge
set ordered [lsort -integer -index 1 [lmap iterm $early_sinks { list $iterm [lindex [dbu_point $iterm] 0] }]]
set groups {}
set group {}
set span [ord::microns_to_dbu 150]
foreach entry $ordered {
  lassign $entry iterm x
  if {[llength $group] == 8 || ([llength $group] && $x - [lindex [dbu_point [lindex $group 0]] 0] > $span)} {
    lappend groups $group
    set group {}
  }
  lappend group $iterm
}
if {[llength $group]} { lappend groups $group }

# tree nets that can take one more load and arrive early enough
set taps {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  if {![sta::is_clock [sta::find_pin [$inst getName]/X]] || ![ungated $output]} continue
  set net [$output getNet]
  if {[llength [$net getITerms]] > 8} continue
  set arrival [clock_arrival [sta::find_pin [$inst getName]/X] slow]
  set target [expr {$mean - $early_lead - $buffer_delay}]
  if {$arrival eq "" || $arrival > $target + 0.05e-9 || $arrival < $target - 0.1e-9} continue
  lappend taps [list $net [dbu_point $output]]
}
puts "early branch: [llength $early_sinks] registers in [llength $groups] groups, [llength $taps] candidate tree nets,\
  mean arrival [format %.3f [expr {$mean * 1e9}]] ns"

set master [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
foreach group $groups {
  set xs [lmap iterm $group { lindex [dbu_point $iterm] 0 }]
  set ys [lmap iterm $group { lindex [dbu_point $iterm] 1 }]
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  set nearest ""
  foreach tap $taps {
    lassign $tap net point
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $net $distance]
    }
  }
  lassign $nearest source distance
  set taps [lsearch -all -inline -not -exact -index 0 $taps $source]
  set buffer [odb::dbInst_create $block $master early_clkbuf_$index]
  set branch [odb::dbNet_create $block early_clk_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  foreach iterm $group {
    set leaf [$iterm getNet]
    $iterm disconnect
    $iterm connect $branch
    # a leaf buffer left without loads goes
    if {[llength [$leaf getITerms]] == 1} {
      set orphan [[lindex [$leaf getITerms] 0] getInst]
      odb::dbInst_destroy $orphan
      odb::dbNet_destroy $leaf
    }
  }
  puts "early branch $index: [llength $group] registers from [$source getName], [format %.0f [ord::dbu_to_microns $distance]] um away"
  incr index
}

estimate_parasitics -placement

# arrivals before repair
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_skew >> $::env(REPORTS_DIR)/4_clock_latency.rpt

# setup and hold repair against the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Port registers against the mean, every corner
set report [open $::env(REPORTS_DIR)/4_port_registers.rpt w]
foreach corner $::env(CORNERS) {
  set mean [mean_register_arrival $corner]
  puts $report "corner $corner: mean register arrival [format %.3f [expr {$mean * 1e9}]] ns"
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[$pin is_top_level_port]} continue
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} continue
    puts $report [format "  %-60s %7.3f %+7.3f" [get_full_name $pin] [expr {$arrival * 1e9}] [expr {($arrival - $mean) * 1e9}]]
  }
}
close $report

report_checks -path_delay max -to [get_ports dec_*] -corner slow -format full_clock_expanded > $::env(REPORTS_DIR)/4_decisions.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
