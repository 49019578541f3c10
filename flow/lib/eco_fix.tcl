# The ECO stage on a routed level: one round on FLOW_VARIANT's 6_final.odb,
# timed with sign-off's extraction of that layout, that finds its targets by
# query, class by class, and fixes each class with the technique that served
# the partition's three rounds (records 007 and 009). It names no instance
# or net of any netlist.
#
#   FLOW_VARIANT   the routed layout (6_final.odb and .sdc)
#   ECO_SPEF_DIR   sign-off's parasitics of that layout, one SPEF a corner
#   ECO_VARIANT    the variant written: 6_1_fill.odb and .sdc, which
#                  'make do-6_report do-gds FLOW_VARIANT=...' finishes
#   ECO_DRY_RUN=1  stop after the report of classes (no ECO_VARIANT needed)
#   ECO_NEXT_ROUND=1  misses left at the re-check are reported for a next
#                  round on the written variant instead of stopping the stage
#
# A layout without targets is written unchanged (the same files, no
# reroute). Otherwise the round edits, repairs, reroutes what changed, fills
# and writes the variant, then extracts the result itself and stops with an
# error if a miss of a class it handles is still there.

# Settings. A level's script may set any of them before sourcing this file.
proc eco_default {name value} {
  if {![info exists ::$name]} { set ::$name $value }
}
# Corners: name and sign-off's SPEF file in ECO_SPEF_DIR
eco_default eco_corners {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef}
eco_default eco_setup_corner slow
eco_default eco_hold_corners {slow fast}
# Margins of the repairs (record 007): slew and capacitance
# margin of repair_design in percent (the flow's none left 14 pins over the
# capacitance limit in sign-off), setup margin in ns
eco_default eco_margin 20
eco_default eco_setup_margin 0.1
# Hold: slack under the target (ns) makes a target, and the repair aims at
# the target plus what rerouting takes back. Of the 925 endpoints that
# release 1.1's first round repaired to 0.1 ns, 18 came back under 0.08 ns
# and 10 under 0.05 ns on sign-off's extraction, so 0.02 ns is kept for the
# reroute and the few that lose more go to the next round. The last round's
# re-check counts only slack under 0 as a miss, so that a layout between 0
# and the target is written rather than stopped.
eco_default eco_hold_target 0.05
eco_default eco_hold_margin 0.07
set ::eco_hold_floor $::eco_hold_target
eco_default eco_repair_tns 100
# Liberty's fanout limit, which sign-off holds on clock nets too (antenna
# diodes aside), and the most loads a split clock group gets (record 007)
eco_default eco_fanout_limit 8
eco_default eco_clock_group 8
# Register clock slew, slow corner, in ns. A pin over the limit is a target;
# on its net every pin over the target (the 0.12 of record 009) is buffered along.
# Sign-off allows 150 ps at the typical corner, where the final layout's
# worst pin read 67.9 ps and 0.1225 ns at the slow corner here: the old
# rounds' 0.12 as a trigger would send a signed-off layout into a reroute.
eco_default eco_clock_slew_limit 0.15
eco_default eco_clock_slew_target 0.12
# Far clock sinks: groups of at most eco_clock_group pins within this many
# um of the group's farthest pin get a buffer of their own (record 009)
eco_default eco_sink_radius 120
# SRAM reads, slow corner, ns: a macro clock pin whose read (its outputs)
# has less setup slack than the target is fed from higher up its tree, far
# enough for the target plus the extra, allowing for the new buffer's own
# delay (record 009), at most eco_chain_levels buffers up
eco_default eco_macros {RM_IHPSG13_*}
eco_default eco_read_target 0.15
eco_default eco_read_extra 0.07
eco_default eco_buffer_delay 0.13
eco_default eco_chain_levels 8
# A pin whose only fault is slew is fed from its driver's input net only if
# at most this many clock sinks lie below that net (through buffers and clock
# gates); else a buffer at the pin repeats its own net. Release 1.1's first
# layout fed an SRAM 0.6 mm away from the register tree's root net, and half
# the partition's registers came about 0.3 ns late.
eco_default eco_max_cone 500
# Port registers (registers on paths from the data inputs, the reset among
# them, or to the outputs), ns from the mean register arrival at the slow or
# the fast corner. Sign-off allows 0.5; the release's aim is 0.40. A port
# register over eco_port_target is a target, and hangs with at most
# eco_clock_group others within eco_port_radius um on a buffer of its own,
# fed from the ungated tree net that puts the group nearest the mean at the
# slow corner (estimated as the tree stage estimates its hangs). The re-check
# counts a miss only over eco_port_limit. In release 1.1's first layout the
# routed tree put 110 port registers over 0.5 ns late, where the tree stage's
# placement estimates had seen none over 0.25.
eco_default eco_port_target 0.30
eco_default eco_port_limit 0.45
eco_default eco_port_radius 100
eco_default eco_port_skip_inputs {clk test_mode scan_en scan_*}
# The hang's estimate: the tap pin's slow arrival, the buffer and the wire
# from that pin to the group as the tree stage models it. A tap is good when
# it puts the group within eco_port_window of the mean; one over
# eco_tap_reach um away counts as eco_tap_reach_cost ns worse, so that a
# near tap that leaves the group well under the target beats a far one in
# the window. On run 014's final layout, a window of 0.10 ns and a reach of
# 600 um (as the tree stage has them) sent half the groups over 1.1 mm.
eco_default eco_port_window 0.15
eco_default eco_tap_buffer_delay 0.16
eco_default eco_tap_wire_delay 0.25e-12
eco_default eco_tap_wire_square 3.0e-17
eco_default eco_tap_reach 400
eco_default eco_tap_reach_cost 0.10
# Cells that the edits add: clock buffers (record 009) and the buffer after an
# output over the capacitance limit (record 009)
eco_default eco_clock_buffer sg13g2_buf_8
eco_default eco_cap_buffer sg13g2_buf_4
# Antenna repair and detailed routing after the reroute, at most this often
eco_default eco_antenna_rounds 3
# Antennas at macro inputs. The kit's antenna deck takes a driver's
# diffusion as protection even where only a higher metal joins it; its strict
# copy (make antenna-strict) does not, and in record 011 it read ratios up to
# 246 against 200 at SRAM inputs whose nets climb above Metal3 to reach their
# driver. A macro input pin without a diode on its net is a target when its
# estimated ratio is over the target. The estimate follows the strict deck:
# layer by layer from the pin's own upwards, the wiring joined to the pin on
# that layer and below, over the pin's gate area (the macro's LEF), counted
# until that wiring reaches a driver's output or a diode; the pin's partial
# metal area (LEF) is added on its own layer, and the gates are those of
# every pin in that wiring (the cells' and macros' LEFs). On record 011's
# layout it read 245.1 where the strict deck read 246.0 and 205.7 to 210.1
# where it read 206.6 to 211.0, and its 20 pins over 150 held all nine of the
# deck's nets over 200. The fix is a diode beside the pin.
eco_default eco_antenna_cell sg13g2_antennanp
eco_default eco_antenna_target 150
# Targets printed for each class
eco_default eco_list 25
# The re-check's extraction: the flow's RCX rules, scaled to each corner as
# sign-off's SPEFs are (their C_UNIT is 1.12 and 0.88 PF). Empty reads the
# extraction unscaled at every corner, as ORFS's final report does.
eco_default eco_rcx_scale {slow 1.12 fast 0.88}

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] clock_arrival.tcl]

namespace eval eco_fix {
  variable block
  variable buffers [dict create]
  variable serial [dict create]
  variable prefix eco_fix
  # every register clock pin's slew before the edits: name -> slew
  variable clock_slews [dict create]

  # Classes in the order they are printed: name, kind (slack: the value is a
  # slack under the limit; over: the value is over the limit), unit, text
  variable classes {
    setup           slack ns     "setup and recovery slack under 0, slow corner"
    hold_slow       slack ns     "hold and removal slack under the target, slow corner"
    hold_fast       slack ns     "hold and removal slack under the target, fast corner"
    max_slew        over  ns     "pins over their slew limit"
    max_capacitance over  pF     "drivers over their capacitance limit"
    max_fanout      over  loads  "drivers of data nets over their fanout limit, antenna diodes aside"
    clock_slew      over  ns     "register and macro clock pins over the clock slew limit, slow corner"
    clock_fanout    over  loads  "clock nets over the fanout limit, antenna diodes aside"
    sram_read       slack ns     "macro clock pins whose read has less setup slack than the target, slow corner"
    port_skew       over  ns     "port registers' clock pins farther from the mean register arrival than the limit, slow or fast corner"
    macro_antenna   over  ratio  "macro input pins without a diode whose net climbs above the low layers, estimated antenna ratio over the target"
  }
  # macro master -> pin -> {gate area, partial metal area on the low layers}
  variable pin_antenna [dict create]
}

proc eco_fix::say {text} { puts "ECO: $text" }

proc eco_fix::num {value} {
  switch -nocase -- $value {
    inf { return 1e30 }
    -inf { return -1e30 }
  }
  return $value
}

# ---------------------------------------------------------------- netlist

proc eco_fix::driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc eco_fix::sink_iterms {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# clock sinks below a net, through buffers and clock gates, antennas aside
proc eco_fix::cone {net {depth 0}} {
  if {$depth > 40} { error "cone of [$net getName]: over 40 levels" }
  set count 0
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set output NULL
    if {[is_buffer $inst]} {
      set output [$inst getFirstOutput]
    } elseif {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      incr count [cone [$output getNet] [expr {$depth + 1}]]
    } else {
      incr count
    }
  }
  return $count
}

proc eco_fix::is_antenna {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# loads as sign-off counts them for the fanout limit: antenna diodes aside
proc eco_fix::loads {net} {
  return [lmap iterm [sink_iterms $net] { expr {[is_antenna $iterm] ? [continue] : $iterm} }]
}

proc eco_fix::is_buffer {inst} {
  variable buffers
  set name [[$inst getMaster] getName]
  if {![dict exists $buffers $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set buffers $name [expr {$cell ne "" && [$cell is_buffer]}]
  }
  return [dict get $buffers $name]
}

proc eco_fix::iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# an iterm by the name that the timer prints
proc eco_fix::pin_name {iterm} {
  set pin [sta_pin $iterm]
  return [expr {$pin eq "" || $pin eq "NULL" ? [iterm_name $iterm] : [get_full_name $pin]}]
}

proc eco_fix::sta_pin {iterm} {
  return [sta::find_pin [iterm_name $iterm]]
}

proc eco_fix::db_iterm {pin} {
  if {[$pin is_top_level_port]} { return "" }
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

# a pin by the name that the timer prints
proc eco_fix::find_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return [lindex $pin 0]
}

proc eco_fix::microns {dbu} { return [format %.0f [ord::dbu_to_microns $dbu]] }

proc eco_fix::manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_fix::centre {iterms} {
  set xs [lmap iterm $iterms { lindex [dbu_point $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [dbu_point $iterm] 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# a new instance or net name that the block does not hold yet
proc eco_fix::new_name {kind} {
  variable block
  variable serial
  variable prefix
  while {1} {
    dict incr serial $kind
    set name ${prefix}_${kind}_[dict get $serial $kind]
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} { return $name }
  }
}

proc eco_fix::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "ECO: no cell $name in the libraries" }
  return $master
}

# nets of the clock network: the tree's nets and every net at a register's
# clock pin
proc eco_fix::clock_nets {} {
  variable block
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set nets [$net getName] $net }
  }
  foreach pin [all_registers -clock_pins] {
    set iterm [db_iterm $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  return $nets
}

proc eco_fix::is_macro {pin} {
  set master [get_property [$pin instance] ref_name]
  foreach pattern $::eco_macros {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

# ---------------------------------------------------------------- queries
# Each query returns records {name value limit object}: the pin or net's
# name, its figure, the limit it is held to, and what the fix works on

proc eco_fix::path_misses {min_max scene} {
  set target [expr {$min_max eq "min" ? $::eco_hold_floor : 0.0}]
  set misses {}
  foreach end [find_timing_paths -path_delay $min_max -scenes $scene -slack_max $target \
                 -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [num [get_property $end slack]]
    if {$slack >= $target} continue
    set pin [$end pin]
    lappend misses [list [get_full_name $pin] $slack 0 $pin]
  }
  return [lsort -real -index 1 $misses]
}

# report_check_types' violators of one check: {name value limit pin}
proc eco_fix::check_violators {flag} {
  sta::redirect_string_begin
  report_check_types $flag -violators -digits 4 -no_line_splits
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]*)\s*\(VIOLATED\)} $line -> name limit value]} continue
    lappend found [list $name $value $limit [find_pin $name]]
  }
  return $found
}

proc eco_fix::by_excess {records} {
  return [lsort -real -decreasing -command {apply {{a b} {
    set x [expr {[lindex $a 1] / max([lindex $a 2], 1e-12)}]
    set y [expr {[lindex $b 1] / max([lindex $b 2], 1e-12)}]
    expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}
  }}} $records]
}

proc eco_fix::query {{port_limit ""}} {
  variable clock_slews
  if {$port_limit eq ""} { set port_limit $::eco_port_target }
  set found [dict create]

  # timing, one corner at a time
  dict set found setup [path_misses max $::eco_setup_corner]
  foreach corner {slow fast} {
    dict set found hold_$corner [expr {$corner in $::eco_hold_corners ? [path_misses min $corner] : {}}]
  }

  # electrical: Liberty's and the SDC's limits as the timer checks them
  dict set found max_slew [by_excess [check_violators -max_slew]]
  dict set found max_capacitance [by_excess [check_violators -max_capacitance]]
  set clock_nets [clock_nets]
  set fanout {}
  set diodes 0
  foreach record [check_violators -max_fanout] {
    lassign $record name value limit pin
    set iterm [expr {$pin eq "" ? "" : [db_iterm $pin]}]
    if {$iterm ne "" && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[dict exists $clock_nets [$net getName]]} continue
      set count [llength [loads $net]]
      if {$count <= $limit} { incr diodes; continue }
      set record [list $name $count $limit $pin]
    }
    lappend fanout $record
  }
  if {$diodes} { say "$diodes data nets over the fanout limit only by their antenna diodes, left out" }
  dict set found max_fanout [by_excess $fanout]

  # clocks
  set slews {}
  set clock_slews [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [num [get_property $pin slew_max]]
    dict set clock_slews [get_full_name $pin] $slew
    if {$slew > $::eco_clock_slew_limit} {
      lappend slews [list [get_full_name $pin] $slew $::eco_clock_slew_limit $pin]
    }
  }
  dict set found clock_slew [by_excess $slews]

  set split {}
  dict for {name net} $clock_nets {
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    set count [llength [loads $net]]
    if {$count > $::eco_fanout_limit} {
      lappend split [list [pin_name $driver] $count $::eco_fanout_limit $net]
    }
  }
  dict set found clock_fanout [by_excess $split]

  dict set found sram_read [sram_reads]
  dict set found port_skew [port_strays $port_limit]
  dict set found macro_antenna [macro_antennas]
  return $found
}

# Clock pins of the port registers: flip-flops that start a path to an
# output or end one from a data input (the reset's recovery and removal
# endpoints among them)
proc eco_fix::port_registers {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $::eco_port_skip_inputs {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {!$skip} { lappend inputs $port }
  }
  set pins [concat [get_fanin -to [all_outputs] -flat -startpoints_only] \
    [get_fanout -from $inputs -flat -endpoints_only]]
  set registers [dict create]
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {![string match sg13g2_*df* [get_property $inst ref_name]]} continue
    set clock [sta::find_pin "[get_full_name $inst]/CLK"]
    if {$clock ne "NULL" && $clock ne ""} { dict set registers [get_full_name $clock] $clock }
  }
  return [dict values $registers]
}

# Port registers farther than limit (ns) from the mean at the slow or the
# fast corner: name, distance, limit, pin, and the slow arrival's offset
proc eco_fix::port_strays {limit} {
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [mean_register_arrival $corner]
  }
  set strays {}
  foreach pin [port_registers] {
    set worst 0.0
    set offset 0.0
    foreach corner {slow fast} {
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq ""} continue
      set distance [expr {($arrival - [dict get $means $corner]) * 1e9}]
      if {abs($distance) > abs($worst)} { set worst $distance }
      if {$corner eq "slow"} { set offset $distance }
    }
    if {abs($worst) > $limit} {
      lappend strays [list [get_full_name $pin] [expr {abs($worst)}] $limit $pin $offset]
    }
  }
  return [by_excess $strays]
}

# A clock pin may change branch only if buffers alone lie between it and the
# clock port: a register behind a clock gate keeps its gate
proc eco_fix::ungated {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 64} {incr level} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} { return 0 }
    set net [[[$driver getInst] getFirstInput] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Ungated clock nets that a buffer drives, with room for more loads and at
# most eco_max_cone sinks below them: net, room under the fanout limit, and
# each pin's point with its slow arrival. Read before any edit, while the
# extraction matches.
proc eco_fix::clock_taps {} {
  variable block
  set taps {}
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set room [expr {$::eco_fanout_limit - [llength [loads $net]]}]
    if {[$net getSigType] ne "CLOCK" || $room <= 0} continue
    if {![ungated $output] || [cone $net] > $::eco_max_cone} continue
    set points {}
    foreach iterm [$net getITerms] {
      if {[is_antenna $iterm]} continue
      set pin [sta_pin $iterm]
      if {$pin eq "" || $pin eq "NULL"} continue
      set arrival [clock_arrival $pin $::eco_setup_corner]
      if {$arrival ne ""} { lappend points [list [dbu_point $iterm] $arrival] }
    }
    if {[llength $points]} { lappend taps [list $net $room $points] }
  }
  return $taps
}

# Port registers over the target hang in groups on buffers of their own (see
# eco_port_target); returns the touched nets
proc eco_fix::hang_port_strays {strays taps mean} {
  set touched {}
  set window [expr {$::eco_port_window * 1e-9}]
  set sinks {}
  foreach record $strays {
    lassign $record name distance limit pin offset
    set iterm [db_iterm $pin]
    if {![ungated $iterm]} {
      say "port register $name ([format %+.3f $offset] ns at the slow corner) is behind a clock gate and stays"
      continue
    }
    lappend sinks $iterm
  }
  # groups: seeds from the latest pin's neighbourhood outwards
  set radius [ord::microns_to_dbu $::eco_port_radius]
  while {[llength $sinks]} {
    set seed [dbu_point [lindex $sinks 0]]
    set near [lsort -integer -index 1 [lmap iterm $sinks { list $iterm [manhattan $seed [dbu_point $iterm]] }]]
    set group {}
    foreach entry $near {
      lassign $entry iterm distance
      if {[llength $group] == $::eco_clock_group || $distance > $radius} break
      lappend group $iterm
    }
    set sinks [lmap iterm $sinks { expr {[lsearch -exact $group $iterm] < 0 ? $iterm : [continue]} }]
    set centre [centre $group]
    set best ""
    set index 0
    foreach tap $taps {
      lassign $tap net room points
      foreach point $points {
        lassign $point at_point arrival
        set length [ord::dbu_to_microns [manhattan $at_point $centre]]
        set at [expr {$arrival + $::eco_tap_buffer_delay * 1e-9 + $::eco_tap_wire_delay * $length \
          + $::eco_tap_wire_square * $length * $length}]
        set error [expr {max(abs($at - $mean) - $window, 0.0) + ($length > $::eco_tap_reach ? $::eco_tap_reach_cost * 1e-9 : 0.0)}]
        set score [expr {$error * 1e16 + $length}]
        if {$best eq "" || $score < [lindex $best 1]} { set best [list $index $score $length $at] }
      }
      incr index
    }
    if {$best eq ""} { error "ECO: no clock tap for the port registers at [pin_name [lindex $group 0]]" }
    lassign $best index score length at
    lassign [lindex $taps $index] source room points
    if {$room > 1} {
      lset taps $index 1 [expr {$room - 1}]
    } else {
      set taps [lreplace $taps $index $index]
    }
    set leaves [lsort -unique [lmap iterm $group { [$iterm getNet] getName }]]
    set branch [clock_buffer $source $group]
    lappend touched [$source getName] [$branch getName] {*}$leaves
    foreach leaf $leaves {
      lassign [remove_unloaded [[ord::get_db_block] findNet $leaf]] removed kept
      if {[llength $removed] && $kept ne "NULL"} { lappend touched [$kept getName] }
    }
    say "port registers: [llength $group] pins from [pin_name [lindex $group 0]] on [$source getName],\
      [format %.0f $length] um away, estimated [format %+.3f [expr {($at - $mean) * 1e9}]] ns from the mean at the slow corner"
  }
  return [lsort -unique $touched]
}

# SRAM reads: the worst setup slack at the macro's outputs that its clock pin
# launches, for the clock pins under the target
proc eco_fix::sram_reads {} {
  set reads {}
  foreach pin [all_registers -clock_pins] {
    if {![is_macro $pin]} continue
    set worst ""
    foreach out [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
      if {![llength [get_timing_edges -from $pin -to $out]]} continue
      set slack [num [get_property $out slack_max]]
      if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $out]] }
    }
    if {$worst ne "" && [lindex $worst 0] < $::eco_read_target} {
      lappend reads [list [get_full_name $pin] [lindex $worst 0] $::eco_read_target $pin]
    }
  }
  return [lsort -real -index 1 $reads]
}

# one line a class with its count and worst figure, then its first targets;
# returns the classes with targets
proc eco_fix::report {found {title ECO}} {
  variable classes
  set hit {}
  foreach {class kind unit text} $classes {
    set records [dict get $found $class]
    if {![llength $records]} {
      puts "$title class $class: none ($text)"
      continue
    }
    lappend hit $class
    lassign [lindex $records 0] name value limit
    set worst [expr {$kind eq "slack" ? "[format %.4g $value] $unit" : "[format %.4g $value] $unit (limit [format %.4g $limit])"}]
    puts "$title class $class: [llength $records] targets, worst $worst at $name ($text)"
    foreach record [lrange $records 0 [expr {$::eco_list - 1}]] {
      lassign $record name value limit
      puts [format "%s   %-16s %-60s %10.4f %10.4f" $title $class $name $value $limit]
    }
    if {[llength $records] > $::eco_list} {
      puts "$title   $class: [expr {[llength $records] - $::eco_list}] more"
    }
  }
  return $hit
}

# The antenna values of the cells' and macros' pins, from their LEFs (SC_LEF
# and ADDITIONAL_LEFS): ANTENNAGATEAREA and ANTENNAPARTIALMETALAREA, both
# summed over their layers. A target pin without a gate area stops the stage.
proc eco_fix::read_pin_antenna {} {
  variable pin_antenna
  if {[dict size $pin_antenna]} return
  foreach name {SC_LEF ADDITIONAL_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "ECO: $name names no LEF" }
  }
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    set in [open $lef]
    set macro ""
    set pin ""
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set pin_antenna $macro $pin {0 0}
        continue
      }
      if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin ""; continue }
      if {$pin eq ""} continue
      lassign [dict get $pin_antenna $macro $pin] gate partial
      if {[regexp {ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
        set gate [expr {$gate + $area}]
      } elseif {[regexp {ANTENNAPARTIALMETALAREA\s+([0-9.eE+-]+)} $line -> area]} {
        set partial [expr {$partial + $area}]
      }
      dict set pin_antenna $macro $pin [list $gate $partial]
    }
    close $in
  }
  if {![dict size $pin_antenna]} { error "ECO: no pins in $::env(ADDITIONAL_LEFS)" }
}

# routing layers bottom up: name -> level
proc eco_fix::layer_levels {} {
  set levels [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set levels [$layer getName] [dict size $levels] }
  }
  return $levels
}

# A routed net as pieces {kind low high box payload}: wire segments (kind m,
# payload its area in um2), vias (kind v, from the lower to the upper layer)
# and pins (kind p, payload {iterm diffusion}); diffusion is a driver's output
# or a diode
proc eco_fix::net_pieces {net levels} {
  set pieces {}
  set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
  set itr [odb::dbWirePathItr]
  $itr begin [$net getWire]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL" || $via eq ""} { error "ECO: a via on [$net getName] that is no technology via" }
        lappend pieces [list v [dict get $levels [[$via getBottomLayer] getName]] \
          [dict get $levels [[$via getTopLayer] getName]] $rect 0]
      } else {
        set level [dict get $levels [[$shape cget -layer] getName]]
        set area [expr {double([lindex $rect 2] - [lindex $rect 0]) * ([lindex $rect 3] - [lindex $rect 1]) / $unit}]
        lappend pieces [list m $level $level $rect $area]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set level ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL" && [dict exists $levels [$layer getName]]} {
          set level [dict get $levels [$layer getName]]
          break
        }
      }
      if {$level ne ""} break
    }
    if {$level eq ""} { error "ECO: no pin shape on a routing layer for [iterm_name $iterm]" }
    set box [$iterm getBBox]
    set diffusion [expr {[$iterm isOutputSignal] || [is_antenna $iterm]}]
    lappend pieces [list p $level $level [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [list $iterm $diffusion]]
  }
  return $pieces
}

# Pieces joined when their layers meet and their boxes touch
proc eco_fix::pieces_join {a b} {
  lassign $a - low_a high_a box_a
  lassign $b - low_b high_b box_b
  if {$high_a < $low_b || $high_b < $low_a} { return 0 }
  lassign $box_a ax0 ay0 ax1 ay1
  lassign $box_b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# The pieces joined to piece start through pieces up to layer level top
proc eco_fix::joined {pieces start top} {
  set seen [dict create $start 1]
  set queue [list $start]
  while {[llength $queue]} {
    set a [lindex $pieces [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    set index 0
    foreach b $pieces {
      if {![dict exists $seen $index] && [lindex $b 2] <= $top && [pieces_join $a $b]} {
        dict set seen $index 1
        lappend queue $index
      }
      incr index
    }
  }
  return [dict keys $seen]
}

proc eco_fix::has_diode {net} {
  foreach iterm [$net getITerms] {
    if {[is_antenna $iterm]} { return 1 }
  }
  return 0
}

# Macro input pins without a diode on their net whose estimated ratio is over
# the target: {pin ratio target iterm}, worst first
proc eco_fix::macro_antennas {} {
  variable block
  variable pin_antenna
  read_pin_antenna
  set levels [layer_levels]
  set records {}
  foreach inst [$block getInsts] {
    set macro [[$inst getMaster] getName]
    set hit 0
    foreach pattern $::eco_macros {
      if {[string match $pattern $macro]} { set hit 1 }
    }
    if {!$hit} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL" || [has_diode $net]} continue
      set pieces [net_pieces $net $levels]
      set start [lsearch -exact -index {4 0} $pieces $iterm]
      if {$start < 0} { error "ECO: [iterm_name $iterm] is not on its net's pieces" }
      if {![dict exists $pin_antenna $macro [$mterm getName]] \
            || [lindex [dict get $pin_antenna $macro [$mterm getName]] 0] <= 0} {
        error "ECO: $macro pin [$mterm getName] has no ANTENNAGATEAREA in its LEF"
      }
      set own [lindex $pieces $start 1]
      set ratio 0.0
      for {set level $own} {$level < [dict size $levels]} {incr level} {
        set area 0.0
        set gates 0.0
        set diffusion 0
        foreach index [joined $pieces $start $level] {
          lassign [lindex $pieces $index] kind low - - payload
          if {$kind eq "m" && $low == $level} { set area [expr {$area + $payload}] }
          if {$kind ne "p"} continue
          lassign $payload other protected
          if {$protected} { set diffusion 1; break }
          set cell [[[$other getInst] getMaster] getName]
          set pin [[$other getMTerm] getName]
          if {[dict exists $pin_antenna $cell $pin]} {
            lassign [dict get $pin_antenna $cell $pin] gate partial
            set gates [expr {$gates + $gate}]
            if {$low == $level} { set area [expr {$area + $partial}] }
          }
        }
        if {$diffusion} break
        set ratio [expr {$ratio + $area / $gates}]
      }
      if {$ratio > $::eco_antenna_target} {
        lappend records [list [iterm_name $iterm] $ratio $::eco_antenna_target $iterm]
      }
    }
  }
  return [lsort -real -decreasing -index 1 $records]
}

# ---------------------------------------------------------------- edits

# A clock buffer of its own for some sinks, fed from the given net, placed
# at the sinks' centre (record 009)
proc eco_fix::clock_buffer {source sinks} {
  variable block
  set buffer [odb::dbInst_create $block [master $::eco_clock_buffer] [new_name clkbuf]]
  set branch [odb::dbNet_create $block [new_name clknet]]
  $branch setSigType CLOCK
  [$buffer getFirstInput] connect $source
  [$buffer getFirstOutput] connect $branch
  $buffer setLocation {*}[centre $sinks]
  $buffer setPlacementStatus PLACED
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $branch
  }
  return $branch
}

# Clock buffers left without loads go, up the chain; returns the removed
# instances' names and the first net kept
proc eco_fix::remove_unloaded {net} {
  set removed {}
  while {$net ne "NULL" && [llength [sink_iterms $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} break
    set inst [$driver getInst]
    set input [[$inst getFirstInput] getNet]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  return [list $removed $net]
}

# The clock tree above a macro's clock pin, read before any edit: each net up
# through buffers with the slow arrival at its driver's output
proc eco_fix::chain_above {iterm} {
  set chain {}
  set net [$iterm getNet]
  for {set level 0} {$level <= $::eco_chain_levels} {incr level} {
    set driver [driver_iterm $net]
    if {$driver eq ""} break
    set arrival [clock_arrival [sta_pin $driver] $::eco_setup_corner]
    lappend chain [list $net $arrival]
    if {![is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] getFirstInput] getNet]
    if {$net eq "NULL"} break
  }
  return $chain
}

# SRAM clock pins (record 009). A read under the target gets a buffer of its
# own at the pin, fed from the tree far enough up to give the read its time
# back; a pin whose only fault is slew gets one fed from its driver's input,
# which keeps its arrival, or, where that net has over eco_max_cone clock
# sinks below it, one that repeats its own net at the pin.
proc eco_fix::fix_macro_clocks {plans} {
  set touched {}
  foreach plan $plans {
    lassign $plan iterm slack slew arrival chain
    set name [pin_name $iterm]
    set net [$iterm getNet]
    if {[llength $chain] < 2} {
      say "$name: no buffer above its clock pin, left as it is"
      continue
    }
    # the driver's input net keeps the arrival
    set source [lindex $chain 1 0]
    set repeat 0
    if {$slack eq "" && [set below [cone $source]] > $::eco_max_cone} {
      say "$name: [$source getName] has $below clock sinks below it; a buffer at the pin repeats [$net getName]"
      set source $net
      set repeat 1
    }
    if {$slack ne "" && $slack < $::eco_read_target} {
      set wanted [expr {$arrival - ($::eco_read_target + $::eco_read_extra - $slack + $::eco_buffer_delay) * 1e-9}]
      foreach link [lrange $chain 1 end] {
        lassign $link up at
        set source $up
        if {$at ne "" && $at <= $wanted} break
      }
    }
    $iterm disconnect
    set branch [clock_buffer $source [list $iterm]]
    lappend touched [$net getName] [$source getName] [$branch getName]
    if {$repeat} {
      set removed {}
      say "$name (slew [format %.3f $slew] ns, clock [format %.3f [expr {$arrival * 1e9}]] ns) repeated at the pin"
      continue
    }
    lassign [remove_unloaded $net] removed kept
    if {[llength $removed]} { lappend touched [$kept getName] }
    say "$name (read slack [expr {$slack eq "" ? "not under the target" : "[format %.3f $slack] ns"}], slew [format %.3f $slew] ns,\
      clock [format %.3f [expr {$arrival * 1e9}]] ns) fed from [$source getName]; [llength $removed] buffers removed"
  }
  return $touched
}

# Clock nets over the fanout limit (record 007). The loads are split in groups
# of at most eco_clock_group by position along the longer side of their box,
# and each further group gets a copy of the driver beside it, on the same
# inputs: no level is added. New buffers at the groups' centres instead left
# 20 port registers up to 0.75 ns after the mean (record 007). A copy's input
# net that goes over the limit in turn is split the same way.
proc eco_fix::split_clock_nets {nets} {
  variable block
  set touched {}
  set queue $nets
  set done {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[$net getName] in $done} continue
    lappend done [$net getName]
    set loads [loads $net]
    if {[llength $loads] <= $::eco_fanout_limit} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      say "clock net [$net getName] has no driving cell ([llength $loads] loads), left as it is"
      continue
    }
    set inst [$driver getInst]
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $outputs] != 1} {
      say "[pin_name $driver] drives [llength $loads] clock loads but has [llength $outputs] outputs, left as it is"
      continue
    }
    set points [lmap iterm $loads { list $iterm {*}[dbu_point $iterm] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set groups [expr {([llength $points] + $::eco_clock_group - 1) / $::eco_clock_group}]
    set size [expr {([llength $points] + $groups - 1) / $groups}]
    lassign [$inst getLocation] x y
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
    for {set first $size} {$first < [llength $points]} {incr first $size} {
      set copy [odb::dbInst_create $block [$inst getMaster] [new_name clkbuf]]
      set branch [odb::dbNet_create $block [new_name clknet]]
      $branch setSigType CLOCK
      foreach input $inputs {
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        lappend touched [[$input getNet] getName]
      }
      [$copy findITerm [[$driver getMTerm] getName]] connect $branch
      $copy setOrient [$inst getOrient]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach point [lrange $points $first [expr {$first + $size - 1}]] {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $branch
      }
      lappend touched [$branch getName]
    }
    lappend touched [$net getName]
    say "[pin_name $driver] drove [llength $loads] clock loads, now $groups copies of [[$inst getMaster] getName]"
    # the inputs' nets took the copies as loads
    foreach input $inputs {
      set up [$input getNet]
      if {[$up getSigType] eq "CLOCK" && [llength [loads $up]] > $::eco_fanout_limit} {
        lappend queue $up
      }
    }
  }
  return $touched
}

# Register clock pins far from their driver (record 009): on each net with a
# pin over the slew limit, the pins over the slew target get a buffer at
# each group of at most eco_clock_group within eco_sink_radius um, fed from
# that net. A group's seed is its pin farthest from the driver.
proc eco_fix::buffer_far_sinks {targets} {
  variable block
  variable clock_slews
  set touched {}
  set nets [dict create]
  foreach iterm $targets {
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  dict for {name net} $nets {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      say "clock net $name has no driving cell, its far pins left as they are"
      continue
    }
    set sinks {}
    foreach iterm [loads $net] {
      set pin [sta_pin $iterm]
      if {$pin eq "NULL" || $pin eq ""} continue
      set pin_name [get_full_name $pin]
      if {![dict exists $clock_slews $pin_name] || [is_macro $pin]} continue
      if {[dict get $clock_slews $pin_name] > $::eco_clock_slew_target} { lappend sinks $iterm }
    }
    set origin [dbu_point $driver]
    set sinks [lsort -integer -decreasing -index 1 [lmap iterm $sinks { list $iterm [manhattan $origin [dbu_point $iterm]] }]]
    set sinks [lmap entry $sinks { lindex $entry 0 }]
    while {[llength $sinks]} {
      set seed [dbu_point [lindex $sinks 0]]
      set group {}
      set rest {}
      foreach iterm $sinks {
        if {[llength $group] < $::eco_clock_group && [manhattan $seed [dbu_point $iterm]] <= [ord::microns_to_dbu $::eco_sink_radius]} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set branch [clock_buffer $net $group]
      lappend touched $name [$branch getName]
      say "[llength $group] clock pins of $name, up to [microns [manhattan $origin $seed]] um from its driver, get a buffer of their own"
      set sinks $rest
    }
  }
  return $touched
}

# Outputs over the capacitance limit (record 009), and outputs over the slew
# limit (record 009: a nor3_2 on 720 um, where repair_design had failed with
# RSZ-0075): repair_design left such pins as they were, so a buffer beside
# the output takes over the net. Slew misses at loads are left to
# repair_design.
proc eco_fix::buffer_heavy_outputs {records clock_nets} {
  variable block
  set touched {}
  foreach record $records {
    lassign $record name value limit pin check
    set output [expr {$pin eq "" ? "" : [db_iterm $pin]}]
    if {$output eq "" || $output eq "NULL" || ![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      if {$check eq "capacitance"} { say "$name over the capacitance limit is no cell's output, left to repair_design" }
      continue
    }
    set net [$output getNet]
    if {[dict exists $clock_nets [$net getName]]} {
      say "$name over the $check limit drives a clock net, left to the clock edits"
      continue
    }
    if {[$net getName] in $touched} continue
    set buffer [odb::dbInst_create $block [master $::eco_cap_buffer] [new_name buf]]
    set stub [odb::dbNet_create $block [new_name net]]
    $output disconnect
    $output connect $stub
    [$buffer getFirstInput] connect $stub
    [$buffer getFirstOutput] connect $net
    set box [$output getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend touched [$net getName] [$stub getName]
    say "$name over the $check limit ([format %.4g $value] against [format %.4g $limit]), buffered by [$buffer getName]"
  }
  return $touched
}

# A diode beside each macro input pin of the antenna class, on the pin's
# net, placed under the pin (the legaliser moves it to a free site nearby);
# a net with several target pins gets one at each
proc eco_fix::pin_diodes {records} {
  variable block
  set touched {}
  set master [master $::eco_antenna_cell]
  set height [$master getHeight]
  foreach record $records {
    lassign $record name ratio target iterm
    set net [$iterm getNet]
    set diode [odb::dbInst_create $block $master [new_name diode]]
    set input ""
    foreach candidate [$diode getITerms] {
      if {[$candidate getSigType] eq "SIGNAL"} { set input $candidate }
    }
    if {$input eq ""} { error "ECO: $::eco_antenna_cell has no signal pin" }
    $input connect $net
    set box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    # below the macro for a pin on its lower edge, above it otherwise
    if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
      set y [expr {[$macro_box yMin] - $height}]
    } else {
      set y [$macro_box yMax]
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend touched [$net getName]
  }
  if {[llength $records]} { say "[llength $records] diodes beside macro input pins" }
  return $touched
}

# ---------------------------------------------------------------- the round

proc eco_fix::read_parasitics {dir} {
  foreach {corner file} $::eco_corners {
    if {![file exists $dir/$file]} {
      error "ECO: no sign-off parasitics $dir/$file"
    }
  }
  foreach {corner file} $::eco_corners {
    read_spef -corner $corner $dir/$file
  }
}

proc eco_fix::main {} {
  variable block
  variable prefix
  variable clock_slews

  load_design 6_final.odb 6_final.sdc
  set block [ord::get_db_block]
  set dry [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) eq "1"}]
  if {!$dry && (![info exists ::env(ECO_VARIANT)] || $::env(ECO_VARIANT) eq "")} {
    error "ECO: ECO_VARIANT names no variant to write"
  }
  if {!$dry && $::env(ECO_VARIANT) eq $::env(FLOW_VARIANT)} {
    error "ECO: ECO_VARIANT is the variant read ($::env(FLOW_VARIANT))"
  }
  if {![info exists ::env(ECO_SPEF_DIR)]} { error "ECO: ECO_SPEF_DIR names no parasitics" }
  read_parasitics $::env(ECO_SPEF_DIR)
  set_propagated_clock [all_clocks]
  say "[$block getName] of variant $::env(FLOW_VARIANT), [llength [$block getInsts]] instances,\
    parasitics from $::env(ECO_SPEF_DIR)"
  report_worst_slack -max
  report_worst_slack -min

  set found [query]
  set hit [report $found]
  if {![llength $hit]} {
    say "no misses"
  } else {
    say "targets in [llength $hit] classes: [join [lmap class $hit { format "%s %d" $class [llength [dict get $found $class]] }] {, }]"
  }
  if {$dry} {
    say "dry run: stopped after the query"
    return
  }

  set eco_dir [file normalize $::env(RESULTS_DIR)/../$::env(ECO_VARIANT)]
  set reports [file normalize $::env(REPORTS_DIR)/../$::env(ECO_VARIANT)]
  file mkdir $eco_dir $reports
  set prefix [string map {- _ . _} $::env(ECO_VARIANT)]

  # Nothing to do: the layout as it is, file for file
  if {![llength $hit]} {
    file copy -force $::env(RESULTS_DIR)/6_final.odb $eco_dir/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_dir/6_1_fill.sdc
    say "wrote $eco_dir/6_1_fill.odb and .sdc unchanged"
    return
  }

  # Everything the clock edits need is read before the first edit, while
  # the extraction still matches the nets: each macro clock pin's arrival
  # and the tree above it
  set clock_nets [clock_nets]
  set macro_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    if {![is_macro $pin]} continue
    set iterm [db_iterm $pin]
    dict set macro_pins [get_full_name $pin] [list $iterm [num [get_property $pin slew_max]] \
      [clock_arrival $pin $::eco_setup_corner] [chain_above $iterm]]
  }
  set far_sinks {}
  set slow_macros {}
  foreach record [dict get $found clock_slew] {
    set pin [lindex $record 3]
    if {[is_macro $pin]} {
      lappend slow_macros [get_full_name $pin]
    } else {
      lappend far_sinks [db_iterm $pin]
    }
  }
  set split_nets [lmap record [dict get $found clock_fanout] { lindex $record 3 }]
  set port_taps {}
  set port_mean ""
  if {[llength [dict get $found port_skew]]} {
    set port_taps [clock_taps]
    set port_mean [mean_register_arrival $::eco_setup_corner]
  }
  set heavy [lmap record [dict get $found max_capacitance] { list {*}$record capacitance }]
  foreach record [dict get $found max_slew] { lappend heavy [list {*}$record slew] }

  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  # Metal fill goes too, or rerouted nets short to it (360 shorts in
  # sign-off, record 008), and comes back once the routing is done
  remove_fillers
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  global_route -start_incremental

  # Edits, each only on its class's targets. The buffers after heavy outputs
  # come first: those on SRAM outputs lengthen reads, which are asked again
  # (the first round's buffers left an SRAM read at -0.064 ns, record 008).
  set touched {}
  lappend touched {*}[buffer_heavy_outputs $heavy $clock_nets]
  set reads [dict create]
  foreach record [concat [dict get $found sram_read] [sram_reads]] {
    lassign $record name slack
    if {![dict exists $reads $name] || $slack < [dict get $reads $name]} { dict set reads $name $slack }
  }
  set macro_plans {}
  dict for {name plan} $macro_pins {
    lassign $plan iterm slew arrival chain
    if {[dict exists $reads $name]} {
      lappend macro_plans [list $iterm [dict get $reads $name] $slew $arrival $chain]
    } elseif {$name in $slow_macros} {
      lappend macro_plans [list $iterm "" $slew $arrival $chain]
    }
  }
  lappend touched {*}[fix_macro_clocks $macro_plans]
  lappend touched {*}[split_clock_nets $split_nets]
  lappend touched {*}[buffer_far_sinks $far_sinks]
  if {[llength [dict get $found port_skew]]} {
    lappend touched {*}[hang_port_strays [dict get $found port_skew] $port_taps $port_mean]
  }
  global_connect

  # Repairs, each only where its classes had targets, electrical first.
  # Setup and hold are asked again after the edits, which move clocks.
  # A buffer whose net misses a slew limit is sized up to sg13g2_buf_8 in
  # place before the resizer adds any buffer, since a buffer that it adds is
  # judged on estimated wires until the reroute
  # the control trees stay as built through the repairs
  say "control nets held: [control_nets_dont_touch 1]"
  set upsized {}
  foreach record [dict get $found max_slew] {
    set iterm [db_iterm [lindex $record 3]]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [driver_iterm [$iterm getNet]]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} || [$inst isDoNotTouch]} continue
    if {[lsearch -exact $upsized [$inst getName]] >= 0} continue
    $inst swapMaster [master sg13g2_buf_8]
    lappend upsized [$inst getName]
    lappend touched [[$iterm getNet] getName]
  }
  if {[llength $upsized]} { say "sized up to sg13g2_buf_8 for slew: [join $upsized {, }]" }

  # The resizer counts antenna diodes as fanout loads, which the rule leaves
  # out, and split nets into SRAM pins onto sg13g2_buf_1 that missed the
  # pins' slew limit once routed (record 014). The diodes leave their nets
  # for the repair and return after it.
  if {[llength [dict get $found max_slew]] || [llength [dict get $found max_capacitance]] \
        || [llength [dict get $found max_fanout]]} {
    set parked {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $::eco_antenna_cell} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} continue
        lappend parked [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
    repair_design -slew_margin $::eco_margin -cap_margin $::eco_margin
    foreach entry $parked {
      lassign $entry iterm net
      $iterm connect $net
    }
  }
  set setup [expr {[llength [dict get $found setup]] || [llength [path_misses max $::eco_setup_corner]]}]
  set hold 0
  foreach corner $::eco_hold_corners {
    if {[llength [dict get $found hold_$corner]] || [llength [path_misses min $corner]]} { set hold 1 }
  }
  if {$setup} {
    repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns $::eco_repair_tns
  }
  if {$hold} {
    repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin 0.0
  }
  report_worst_slack -max
  report_worst_slack -min
  control_nets_dont_touch 0

  # The macro input diodes go in after the repairs, where the resizer does
  # not count them as fanout loads
  lappend touched {*}[pin_diodes [dict get $found macro_antenna]]
  global_connect

  # only new and resized cells may move
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
          && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # reroute every net whose pins changed
  set touched [lsort -unique $touched]
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set changed [expr {[lsearch -exact -sorted $touched [$net getName]] >= 0}]
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[[$iterm getInst] getMaster] getName]} {
        set changed 1
        break
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  say "$added cells added, $resized resized, $rerouted nets to reroute"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

  # Rerouted long nets can break the antenna rule again: diodes and another
  # detailed route, a few times
  for {set round 1} {$round <= $::eco_antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $reports/eco_antenna_$round.log]
    say "antenna round $round, $violations nets over the rule"
    if {$violations == 0} break
    repair_antennas
    detailed_route -output_drc $reports/eco_drc_$round.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  if {[info exists ::env(USE_FILL)] && $::env(USE_FILL)} {
    density_fill -rules $::env(FILL_CONFIG)
  }

  # written before the extraction, which drops the router's patches
  write_db $eco_dir/6_1_fill.odb
  write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
  say "wrote $eco_dir/6_1_fill.odb and .sdc"

  recheck $reports
}

# The routed result with its own parasitics: a miss of a class that the round
# handles stops the stage
proc eco_fix::recheck {reports} {
  if {[info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne "" && [file exists $::env(RCX_RULES)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $reports/eco_recheck.spef
    write_spef $spef
    foreach {corner file} $::eco_corners {
      set scale [expr {[dict exists $::eco_rcx_scale $corner] ? [dict get $::eco_rcx_scale $corner] : 1}]
      if {$scale == 1} {
        read_spef -corner $corner $spef
        continue
      }
      set in [open $spef]
      set text [read $in]
      close $in
      if {![regsub {\*C_UNIT\s+1(\.0*)?\s+PF} $text "*C_UNIT $scale PF" text]} {
        error "ECO: no '*C_UNIT 1 PF' in $spef to scale"
      }
      set out [open $reports/eco_recheck_$corner.spef w]
      puts -nonewline $out $text
      close $out
      unset text
      read_spef -corner $corner $reports/eco_recheck_$corner.spef
    }
    say "re-check on its own extraction ($::env(RCX_RULES), capacitance scaled by [expr {$::eco_rcx_scale eq {} ? {nothing} : $::eco_rcx_scale}])"
  } else {
    say "note: no RCX rules for this platform, the re-check times global-route estimates"
    estimate_parasitics -global_routing
  }
  report_worst_slack -max
  report_worst_slack -min
  if {![info exists ::env(ECO_NEXT_ROUND)] || !$::env(ECO_NEXT_ROUND)} {
    set ::eco_hold_floor 0.0
  }
  set found [query $::eco_port_limit]
  set hit [report $found {ECO re-check}]
  if {[llength $hit]} {
    set lines [lmap class $hit {
      lassign [lindex [dict get $found $class] 0] name value limit
      format "%s at %s (%.4g, limit %.4g; %d in all)" $class $name $value $limit [llength [dict get $found $class]]
    }]
    if {[info exists ::env(ECO_NEXT_ROUND)] && $::env(ECO_NEXT_ROUND)} {
      say "ECO re-check: misses left for the next round: [join $lines {; }]"
      return
    }
    error "ECO re-check: misses remain: [join $lines {; }]"
  }
  say "re-check: no misses"
}

eco_fix::main
