# One timing and electrical ECO round on the routed database, timed with
# sign-off's extraction. The routed run stays as it is: the result goes to
# the eco variant as 6_1_fill.odb, and 'make do-6_report do-gds' there
# finishes it. A level's eco.tcl may define eco_edits, which runs before the
# repairs and returns the nets whose connections it changed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set eco_dir [file normalize $::env(RESULTS_DIR)/../$::env(ECO_VARIANT)]
file mkdir $eco_dir

# sign-off's parasitics of the routed run, one file a corner
set spef_dir $::env(ECO_SPEF_DIR)
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  if {![file exists $spef_dir/$file]} {
    error "ECO: no sign-off parasitics $spef_dir/$file"
  }
  read_spef -corner $corner $spef_dir/$file
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# Metal fill goes too, or rerouted nets short to it (360 shorts in sign-off),
# and comes back once the routing is done
remove_fillers
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
global_route -start_incremental

set touched {}
if {[llength [info procs eco_edits]]} {
  set touched [eco_edits]
}

# Electrical first, then setup and hold. The margins cover what rerouting
# the changed nets moves: a round with the flow's margins (0.05 ns, no slew or
# capacitance margin) left sign-off with 14 pins over the capacitance limit
# and -0.16 ns of setup on an SRAM read. A hold margin of 0.2 ns took 6,300
# cells (7,529 endpoints under it).
# A level's eco script may narrow a round to electrical repair alone
# (::eco_timing 0) and set its own margins.
if {![info exists ::eco_margin]} { set ::eco_margin 20 }
if {![info exists ::eco_timing]} { set ::eco_timing 1 }
repair_design -slew_margin $::eco_margin -cap_margin $::eco_margin
if {$::eco_timing} {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
  repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
}
report_worst_slack -max
report_worst_slack -min

# only new and resized cells may move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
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
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set changed [expr {[lsearch -exact $touched [$net getName]] >= 0}]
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
set added [llength [lmap inst [$block getInsts] { expr {[dict exists $masters_before [$inst getName]] ? [continue] : 1} }]]
puts "ECO: $added cells added, $rerouted nets to reroute"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rule again: diodes and another
# detailed route, up to three times
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna_$round.log]
  puts "ECO: antenna round $round, $violations nets over the rule"
  if {$violations == 0} break
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc_$round.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
if {$::env(USE_FILL)} {
  density_fill -rules $::env(FILL_CONFIG)
}

write_db $eco_dir/6_1_fill.odb
write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
