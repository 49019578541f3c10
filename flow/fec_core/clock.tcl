# fec_core after the clock tree

source $::env(FLOW_LIB)/resource_sdc.tcl
set_propagated_clock [all_clocks]

source $::env(FLOW_LIB)/clock_arrival.tcl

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# loads of a net, scan data inputs aside
proc functional_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { incr count }
  }
  return $count
}

# dec_* port registers at their output buffers. The budget leaves about
# 0.5 ns from clock to pin, and a register left in the loop cluster needs a
# rebuffer to reach the pin. The stage into these registers has over 6 ns of
# slack, so the long wire goes there instead. Buffers between register and
# output buffer that drive nothing else are removed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match dec_* [$bterm getName]]} continue
  set output [driver_of [$bterm getNet]]
  if {$output eq ""} continue
  set output_inst [$output getInst]
  set net [[$output_inst findITerm A] getNet]
  set driver [driver_of $net]
  while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] \
           && [functional_loads $net] == 1} {
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    [$output_inst findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    [$output_inst findITerm A] connect $upstream
    set net $upstream
    set driver [driver_of $net]
  }
  if {$driver eq "" || [functional_loads $net] != 1} {
    puts "dec port [$bterm getName]: register not moved"
    continue
  }
  set register [$driver getInst]
  lassign [$output_inst getLocation] x y
  $register setLocation [expr {$x - [[$register getMaster] getWidth]}] $y
  $register setPlacementStatus PLACED
  puts "dec port [$bterm getName]: [$register getName] moved to its output buffer"
}
estimate_parasitics -placement

# Early branch for the port registers (design review R4). The dec_* budget
# counts from the partition's clock pin, so dec_out's port register, ts_out's
# output registers and the BIST status registers are taken off their leaves
# and hung, at most eight a buffer, from the tree net nearest them that
# arrives early enough. Sign-off holds every register on a port path within
# 0.5 ns of the mean, which bounds how early the branch may be.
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
