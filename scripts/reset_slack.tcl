# Recovery and removal slack of a level's asynchronous resets at one corner,
# on sign-off's extraction, in the functional mode. One corner a session, as
# sign-off times them: the SDC's budgets take their reference register from
# the clock arrivals of the corners loaded.
#
#   RESET_ODB      the database
#   RESET_SDC      the mode's SDC
#   RESET_CORNER   the corner's name, for the report
#   RESET_LIBERTY  Liberty files of the corner
#   RESET_SPEF     sign-off's parasitics of the corner
#   RESET_OUT      report, appended to

read_db $::env(RESET_ODB)
foreach file $::env(RESET_LIBERTY) {
  read_liberty $file
}
read_spef $::env(RESET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]

set pins [get_pins -hierarchical -filter "name == RESET_B"]
if {![llength $pins]} {
  error "reset slack: no RESET_B pin"
}
set out [open $::env(RESET_OUT) a]
set failed 0
foreach {check delay} {recovery max removal min} {
  set path [lindex [find_timing_paths -path_delay $delay -to $pins -group_path_count 1] 0]
  if {$path eq ""} {
    puts $out "$::env(RESET_CORNER) $check: no path"
    incr failed
    continue
  }
  set slack [get_property $path slack]
  puts $out [format "%-6s %-9s %+8.3f ns  %s -> %s" $::env(RESET_CORNER) $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} { incr failed }
}
close $out
puts "reset slack, $::env(RESET_CORNER): [llength $pins] reset pins, [expr {$failed ? "$failed checks failed" : "both checks met"}]"
if {$failed} {
  error "reset slack: $failed checks failed at $::env(RESET_CORNER)"
}
