# fec_top after the clock tree

source $::env(FLOW_LIB)/clock_arrival.tcl

# Partition clock. The tree builder hangs u_core_cg on a leaf like a
# register, and the gate alone takes 1 ns to drive the 0.19 pF clock pin, so
# a strong buffer goes at the pin with the gate beside it.
set block [ord::get_db_block]
set gate [$block findInst u_core_cg/u_cell]
set core_pin [[$block findInst u_core] findITerm clk]
set gated [$core_pin getNet]

set core_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] core_clkbuf]
set gate_net [odb::dbNet_create $block core_clk_gate]
$gate_net setSigType CLOCK
[$gate findITerm GCLK] disconnect
[$gate findITerm GCLK] connect $gate_net
[$core_buffer findITerm A] connect $gate_net
[$core_buffer findITerm X] connect $gated

# buffer and gate in the strip's top rows, under the pin
set pin_box [$core_pin getBBox]
set core_box [[$block findInst u_core] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {[$core_box yMin] - [ord::microns_to_dbu 12]}]
$core_buffer setLocation $x $y
$core_buffer setPlacementStatus PLACED
$gate setLocation [expr {$x - [ord::microns_to_dbu 10]}] $y
global_connect

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PROJECT_ROOT)/flow/fec_top/free_scan_enable.tcl
set_propagated_clock [all_clocks]

# clock wires as global routing takes them, for the balance below
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement

# The partition's registers must share the strip's mean clock arrival
# (specification, Port budgets). The gate takes the clock straight from the
# port, ahead of the tree, and the strip's trees of clk and aclk then get
# delay at their roots until the strip's mean meets the partition's pin
# arrival plus the partition's own mean insertion, which its views record.
proc core_insertion {corner} {
  set file [open $::env(CORE_VIEWS)/fec_core_insertion_$corner.txt]
  set insertion [string trim [read $file]]
  close $file
  return [expr {$insertion * 1e-9}]
}

proc pin_arrival {iterm corner} {
  sta::worst_slack_cmd max
  return [clock_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
}

proc clock_mean {clock corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [$pin instance] ref_name] eq "fec_core"} continue
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# Buffers in series ahead of a tree's root buffer, one at a time while the
# clock's mean at the slow corner is short of its target there. The count
# kept is the one, of the last two, whose larger miss over the slow and the
# fast corner is smaller.
proc root_miss {clock targets} {
  set miss 0.0
  foreach corner {slow fast} {
    set miss [expr {max($miss, abs([clock_mean $clock $corner] - [dict get $targets $corner]))}]
  }
  return $miss
}

proc root_delay {clock targets} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set root ""
  foreach iterm [$port_net getITerms] {
    if {[string match clkbuf_0_* [[$iterm getInst] getName]]} { set root $iterm }
  }
  if {$root eq ""} {
    error "no root buffer of the $clock tree on its port net"
  }
  set root_inst [$root getInst]
  lassign [$root_inst getLocation] x y
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set added 0
  set misses [list [root_miss $clock $targets]]
  while {[clock_mean $clock slow] < [dict get $targets slow]} {
    # The net's name differs from its driver's: with both named
    # aclk_root_delay_0, the netlist declared the name twice (Icarus Verilog
    # stopped on it in the gate-level simulations) and sign-off's parasitics
    # check found those nets without parasitics (run 018).
    set delay [odb::dbInst_create $block $master ${clock}_root_delay_$added]
    set net [odb::dbNet_create $block ${clock}_root_delay_net_$added]
    $net setSigType CLOCK
    set input [[$root_inst findITerm A] getNet]
    [$root_inst findITerm A] disconnect
    [$delay findITerm A] connect $input
    [$delay findITerm X] connect $net
    [$root_inst findITerm A] connect $net
    $delay setLocation [expr {$x - ($added + 1) * [$master getWidth]}] [expr {$y - [$master getHeight]}]
    $delay setPlacementStatus PLACED
    set root_inst $delay
    incr added
    estimate_parasitics -placement
    lappend misses [root_miss $clock $targets]
    if {$added > 40} {
      error "$clock: 40 root delay buffers and the mean is still short of its target"
    }
  }
  if {$added && [lindex $misses end-1] < [lindex $misses end]} {
    set output [[$root_inst findITerm X] getNet]
    set input [[$root_inst findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $root_inst
    odb::dbNet_destroy $output
    incr added -1
    estimate_parasitics -placement
  }
  return $added
}

set port_net [[$block findBTerm clk] getNet]
set leaf [[$gate findITerm CLK] getNet]
[$gate findITerm CLK] disconnect
[$gate findITerm CLK] connect $port_net
if {[llength [$leaf getITerms]] == 1} {
  set orphan [[lindex [$leaf getITerms] 0] getInst]
  odb::dbInst_destroy $orphan
  odb::dbNet_destroy $leaf
}
estimate_parasitics -placement

# Views written before the partition's tree record no insertion, and the
# strip is then left as the tree builder made it
if {[core_insertion slow] == 0.0} {
  puts "root delay: none, the partition's views record no clock insertion"
} else {
  set targets [dict create]
  foreach corner {slow fast} {
    dict set targets $corner [expr {[pin_arrival $core_pin $corner] + [core_insertion $corner]}]
  }
  if {[dict get $targets slow] < [clock_mean clk slow]} {
    error [format "the partition's registers would come at %.3f ns, before the strip's mean of %.3f ns" \
      [expr {[dict get $targets slow] * 1e9}] [expr {[clock_mean clk slow] * 1e9}]]
  }
  set clk_buffers [root_delay clk $targets]
  set strip [dict create slow [clock_mean clk slow] fast [clock_mean clk fast]]
  set aclk_buffers [root_delay aclk $strip]
  puts "root delay: $clk_buffers buffers on clk, $aclk_buffers on aclk"
  foreach corner {slow fast} {
    set core_mean [dict get $targets $corner]
    set offset [expr {$core_mean - [clock_mean clk $corner]}]
    set skew [expr {[clock_mean aclk $corner] - [clock_mean clk $corner]}]
    puts [format "%s: strip clk mean %.3f ns, aclk %+.3f ns from it, partition pin %.3f ns, partition mean %.3f ns (%+.3f ns)" \
      $corner [expr {[clock_mean clk $corner] * 1e9}] [expr {$skew * 1e9}] \
      [expr {[pin_arrival $core_pin $corner] * 1e9}] [expr {$core_mean * 1e9}] [expr {$offset * 1e9}]]
    if {abs($offset) > 0.1e-9 || abs($skew) > 0.1e-9} {
      error "$corner: the strip's clocks are over 0.1 ns off the partition's mean or each other"
    }
  }
}
detailed_placement
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt

repair_timing_helper
detailed_placement
check_placement -verbose
