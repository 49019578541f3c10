# Flat timing of fec_top with u_core as its netlist, one corner and check a session

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(FLAT_CORNER)
set side [expr {[info exists ::env(FLAT_CHECK)] ? $::env(FLAT_CHECK) : ""}]
if {$side ni {setup hold}} {
  puts "FLAT TIMING FAIL ($corner): FLAT_CHECK is '$side', not setup or hold"
  exit 1
}
set check [dict get {setup max hold min} $side]
set flat_dir $::env(FLAT_DIR)
set report $::env(FLAT_REPORT)
set slack_limit $::env(FLAT_SLACK_LIMIT)
set propagated [expr {[info exists ::env(FLAT_PROPAGATED)] && $::env(FLAT_PROPAGATED)}]
set failures {}

proc fail {message} {
  lappend ::failures $message
  note "FAIL  $message"
}

proc note {text} {
  set file [open $::report a]
  puts $file $text
  close $file
}

proc section {title} {
  note "\n[string repeat = 78]\n$title\n[string repeat = 78]"
}

file mkdir [file dirname $report]
close [open $report w]
note "flat timing of fec_top with u_core as a netlist, $corner corner, $side"
note "inputs from $flat_dir, clocks [expr {$propagated ? "propagated" : "ideal"}], slack limit $slack_limit ns"

# inputs: a missing one stops the run here
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libraries [list $platform/lib/sg13g2_stdcell_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].lib]
foreach macro $srams {
  lappend libraries $sram_lib/${macro}_$sram_corner.lib
}
set top_sdc $root/constraints/fec_top.func.sdc
set core_sdc $root/constraints/fec_core.func.sdc
set inputs [concat $libraries [list $flat_dir/fec_top.v $flat_dir/fec_core.v \
  $flat_dir/fec_top_$corner.spef $flat_dir/fec_core_$corner.spef $top_sdc $core_sdc]]
foreach input $inputs {
  if {![file readable $input]} {
    fail "missing input $input"
  }
}
if {[llength $failures]} {
  puts "FLAT TIMING FAIL ($corner, $side): [join $failures {; }]"
  exit 1
}

# both levels linked, the partition as its own netlist, never its Liberty view
foreach library $libraries {
  read_liberty $library
}
read_verilog $flat_dir/fec_core.v
read_verilog $flat_dir/fec_top.v
link_design fec_top

# The SDC's port budgets measure the clock tree once it exists, which needs
# the parasitics, and a load set after the parasitics is timed wrongly until
# they are read again: so parasitics, constraints, parasitics.
proc read_parasitics {} {
  read_spef $::flat_dir/fec_top_$::corner.spef
  read_spef -path u_core $::flat_dir/fec_core_$::corner.spef
}
if {$propagated} {
  set ::clock_tree_built 1
  read_parasitics
}
# The top's budgets count from the strip's registers alone, since sign-off
# times the partition there by its views. In this flat session the
# partition's registers would move the mean by its insertion delay (about
# 3 ns), so they are left out of the mean that the top's SDC takes.
rename source flat_source
proc source {args} {
  uplevel 1 [list flat_source {*}$args]
  if {[string match */sdc.tcl [lindex $args end]] && [info commands ::clock_arrival::latencies_all] eq ""} {
    rename ::clock_arrival::latencies ::clock_arrival::latencies_all
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::latencies_all $skip] {
        dict for {pin corners} $pins {
          if {![string match u_core/* [sta::get_full_name $pin]]} { dict set found $clock $pin $corners }
        }
      }
      return $found
    }
  }
}
read_sdc $top_sdc
rename source {}
rename flat_source source
read_parasitics

# test cases that break the design on purpose
if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
  note "extra constraints from $::env(FLAT_EXTRA)"
  source $::env(FLAT_EXTRA)
}

# Parasitics: every driver with a load must be annotated. Unused ports and
# unused SRAM outputs drive nothing and are left out.
section "parasitics"
set listing [file rootname $report].unannotated
report_parasitic_annotation -report_unannotated > $listing
set file [open $listing]
set unannotated 0
set unconnected 0
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  # a driver pin left unconnected gives the name NULL, and drives nothing
  if {$net eq "NULL"} {
    incr unconnected
    continue
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
    note "unannotated driver with loads: $name"
  }
}
close $file
note "[llength [get_nets -hierarchical *]] nets, $unannotated drivers with loads unannotated, $unconnected driver pins without a net"
if {$unannotated} {
  fail "$unannotated loaded nets without parasitics"
}

# Summary
section "summary"
set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
set failing {}
foreach path_end [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  lappend failing [get_full_name [get_property $path_end endpoint]]
}
set failing [lsort -unique $failing]
note [format "%s  WNS %.3f ns  TNS %.3f ns  failing endpoints %d" $side $worst $total [llength $failing]]
if {$worst > 1e6} {
  fail "no constrained path"
} elseif {$worst < $slack_limit} {
  fail [format "worst slack %.3f ns is below the limit of %.3f ns" $worst $slack_limit]
}
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay $check -format full_clock_expanded -fields {fanout cap slew} >> $report

# the last delay that names the port wins, as in the SDC
proc budget_of {budgets direction side port} {
  set found ""
  foreach delay [dict get $budgets delays] {
    lassign $delay kind delay_side pattern value
    if {$kind eq $direction && $delay_side eq $side && [string match $pattern $port]} {
      set found $value
    }
  }
  return $found
}

# Arrival of clk's rising edge at a pin: the latest over the paths there
# (side max) or the earliest (side min). An ideal clock arrives at 0
# everywhere: the delays that the timer keeps on the network before the tree
# drive slews only.
proc clock_arrival {pin {side max}} {
  if {!$::propagated} {
    return 0.0
  }
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock (?:prop|ideal)\)} [$path tag]]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc inside {name} {
  return [string match u_core/* $name]
}

# Mean clk arrival at the partition's registers and at the strip's, SRAMs
# left out as sign-off leaves them out
proc mean_arrival {inside_partition {side max}} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set name [get_full_name $pin]
    if {[inside $name] != $inside_partition || [string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} continue
    set time [clock_arrival $pin $side]
    if {$time ne ""} {
      lappend arrivals $time
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}
set partition_mean [mean_arrival 1]
set strip_mean [mean_arrival 0]
# The partition's budgets count from its reference register, which the timer
# takes at its latest arrival in a setup check and at its earliest in a hold
# check (the partition's own hold report at the fast corner gives
# exchange_bank[23]'s early delays for the capture of ts_tuser). The split of
# a hold budget counts from the mean of the earliest arrivals: from the
# latest, the partition's side lost the spread between them, about 0.09 ns
# at the fast corner, and the top's side gained it.
set split_mean [expr {$check eq "max" ? $partition_mean : [mean_arrival 1 min]}]

# Boundary: the worst path through each partition pin, split where it
# crosses. An input counts from the first cell inside, so that the top's
# share holds the wire; an output counts to the last cell inside.
section "partition boundary against the partition's budgets"

# The budgets that the partition's SDC states at its pins, read by a child
# interpreter in which each constraint command only records its values
set reader [interp create]
interp eval $reader {
  set period 0.0
  set uncertainty {setup 0.0 hold 0.0}
  set delays {}
  proc get_ports {args} { return [lindex $args end] }
  proc get_clocks {args} { return [lindex $args end] }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc source {args} {}
  proc unknown {args} {}
  proc create_clock {args} {
    set ::period [lindex $args [expr {[lsearch $args -period] + 1}]]
  }
  proc set_clock_uncertainty {args} {
    foreach side {setup hold} {
      if {"-$side" in $args} {
        dict set ::uncertainty $side [lindex $args [expr {[lsearch $args -$side] + 1}]]
      }
    }
  }
  proc record {direction args} {
    set side [expr {"-min" in $args ? "min" : "max"}]
    foreach arg $args {
      if {[string is double -strict $arg]} {
        set value $arg
      }
    }
    foreach pattern [lindex $args end] {
      lappend ::delays [list $direction $side $pattern $value]
    }
  }
  proc set_input_delay {args} { record in {*}$args }
  proc set_output_delay {args} { record out {*}$args }
}
set channel [open $core_sdc]
interp eval $reader [read $channel]
close $channel
set budgets [dict create delays [interp eval $reader {set delays}]]
set period [interp eval $reader {set period}]
set uncertainty [dict get [interp eval $reader {set uncertainty}] $side]
interp delete $reader
if {$partition_mean eq "" || $split_mean eq ""} {
  fail "no clock arrival at the partition's registers"
  set partition_mean 0.0
  set split_mean 0.0
}
note [format "partition's mean register arrival %.3f ns (%s); budgets from %s (period %s ns), against that mean" \
  $split_mean [expr {$check eq "max" ? "latest" : "earliest"}] [file tail $core_sdc] $period]
note "A positive margin is time to spare on that side of the pin. The two margins add up to the path's slack."
note [format "%-16s %-3s %8s %8s %8s %9s %8s  %s" pin dir budget arrival top partition slack "start -> end"]
set rows 0
set over_budget 0
foreach pin [lsort -dictionary [lmap pin [get_pins u_core/*] { get_full_name $pin }]] {
  set port [string range $pin 7 end]
  set direction [expr {[get_property [get_pins $pin] direction] eq "input" ? "in" : "out"}]
  set budget [budget_of $budgets $direction $check $port]
  if {$budget eq ""} continue
  set path_ends [find_timing_paths -through [get_pins $pin] -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} continue
  set path_end [lindex $path_ends 0]
  set slack [get_property $path_end slack]

  # the point just inside the boundary
  set points [get_property $path_end points]
  set crossing ""
  if {$direction eq "in"} {
    foreach point $points {
      if {[inside [get_full_name [get_property $point pin]]]} {
        set crossing $point
        break
      }
    }
  } else {
    foreach point $points {
      if {[inside [get_full_name [get_property $point pin]]]} {
        set crossing $point
      }
    }
  }
  if {$crossing eq ""} continue
  set arrival [expr {[get_property $crossing arrival] - $split_mean}]

  # split time: where the budget puts the handover, from the partition's mean
  if {$direction eq "in"} {
    set split $budget
    set top [expr {$check eq "max" ? $split - $arrival : $arrival - $split}]
  } elseif {$check eq "max"} {
    set split [expr {$period - $uncertainty - $budget}]
    set top [expr {$slack - ($split - $arrival)}]
  } else {
    set split [expr {$uncertainty - $budget}]
    set top [expr {$slack - ($arrival - $split)}]
  }
  set partition [expr {$slack - $top}]
  if {$top < 0 || $partition < 0} {
    incr over_budget
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  note [format "%-16s %-3s %8.3f %8.3f %8.3f %9.3f %8.3f  %s -> %s" $port $direction $split $arrival $top $partition $slack $start $end]
  incr rows
}
note "$rows boundary paths, $over_budget with one side over its budget"
if {!$rows} {
  fail "no path crosses the partition boundary"
}
if {$over_budget} {
  fail "$over_budget boundary paths use more than their side of the budget"
}

# The decision loop: in at sym_*, through sym_in, the engines and dec_out,
# and out at dec_*, each stage with its worst path
section "decision loop"
set loop_units {sym_in {u_core/u_sym_in/*} engines {u_core/g_engine\[*\].u_engine/*} dec_out {u_core/u_dec_out/*}}
set registers [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  dict for {unit pattern} $loop_units {
    if {[string match $pattern $name]} {
      dict lappend registers $unit $cell
    }
  }
}
set stages [list \
  "sym_* ports to sym_in" [list -from [get_ports sym_*]] \
  "sym_in to engines" [list -from [dict get $registers sym_in] -to [dict get $registers engines]] \
  "engines to engines" [list -from [dict get $registers engines] -to [dict get $registers engines]] \
  "engines to dec_out" [list -from [dict get $registers engines] -to [dict get $registers dec_out]] \
  "dec_out to dec_* ports" [list -to [get_ports dec_*]]]
dict for {unit cells} $registers {
  note "[format %-8s $unit] [llength $cells] registers"
}
foreach {stage options} $stages {
  set path_ends [find_timing_paths {*}$options -path_delay $check -group_path_count 1]
  if {![llength $path_ends]} {
    fail "decision loop: no path for $stage"
    continue
  }
  set path_end [lindex $path_ends 0]
  note [format "%-24s slack %8.3f  %s -> %s" $stage [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
report_checks -from [get_ports sym_*] -path_delay $check -format full_clock_expanded >> $report
report_checks -to [get_ports dec_*] -path_delay $check -format full_clock_expanded >> $report

# The partition's mean register arrival against the strip's: the top's clock
# stage must bring them within 0.1 ns of each other (specification, Clock
# balance). The strip's port registers are listed beside them.
section "clock arrival at the partition's registers and at the strip's"
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
set port_registers {}
foreach pin [get_pins u_core/*] {
  set name [get_full_name $pin]
  if {[get_property $pin direction] eq "input"} {
    set found [get_fanin -to [get_pins $name] -flat -only_cells -startpoints_only -trace_arcs timing]
  } else {
    set found [get_fanout -from [get_pins $name] -flat -only_cells -endpoints_only -trace_arcs timing]
  }
  foreach cell $found {
    set cell_name [get_full_name $cell]
    if {![inside $cell_name] && [dict exists $clock_pins $cell_name]} {
      lappend port_registers $cell_name
    }
  }
}
set port_registers [lsort -unique $port_registers]
set arrivals {}
foreach name $port_registers {
  set time [clock_arrival [dict get $clock_pins $name]]
  if {$time ne ""} {
    lappend arrivals $time
  }
}
set balance_limit 0.1
if {$strip_mean eq "" || ![llength $arrivals]} {
  fail "no strip register has a clk arrival"
} else {
  set offset [expr {$partition_mean - $strip_mean}]
  note [format "partition's registers %.3f ns, strip's registers %.3f ns, partition minus strip %+.3f ns (%.1f ns at most)" \
    $partition_mean $strip_mean $offset $balance_limit]
  note [format "%d strip port registers: mean %.3f, earliest %.3f, latest %.3f ns" [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  if {!$propagated} {
    note "Clocks are ideal before the tree, so every arrival reads 0 and the check waits for the tree."
  }
  if {abs($offset) > $balance_limit} {
    fail [format "the partition's registers are %+.3f ns off the strip's mean (%.1f ns at most)" $offset $balance_limit]
  }
  # the partition's minimum budgets let a strip port register lead by 0.2 ns
  set spread [expr {max($strip_mean - [tcl::mathfunc::min {*}$arrivals], [tcl::mathfunc::max {*}$arrivals] - $strip_mean)}]
  if {$spread > 0.2} {
    fail [format "a strip port register is %.3f ns off the strip's mean (0.2 ns at most)" $spread]
  }
}

# verdict
section "verdict"
if {[llength $failures]} {
  note "FLAT TIMING FAIL ($corner, $side): [join $failures {; }]"
  puts "FLAT TIMING FAIL ($corner, $side): [join $failures {; }]"
  puts "report: $report"
  exit 1
}
note [format "FLAT TIMING PASS (%s, %s): worst %s slack %.3f ns" $corner $side $side $worst]
puts [format "FLAT TIMING PASS (%s, %s): worst %s slack %.3f ns, report %s" $corner $side $side $worst $report]
