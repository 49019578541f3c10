# A hold fault that only the slow corner's hold check can see, on the top's
# side of the partition's bist_fail[5] pin: the clamp between the pin and its
# strip register made ten times faster (early delay) and the register's clock
# leaf buffer 2.1 times slower (late delay). Both scale with the corner's
# delays, which are about twice as long at slow, so the top's side of the
# pin's hold budget goes negative at slow and keeps about 0.1 ns at fast,
# while the leaf's registers stay within the strip's 0.2 ns port register
# spread. The factors are set on release 1.3's layouts.
set path_end [lindex [find_timing_paths -through [get_pins {u_core/bist_fail[5]}] -path_delay min] 0]
set cells {}
set nets {}
set inside 0
foreach point [lrange [get_property $path_end points] 0 end-1] {
  set pin [get_property $point pin]
  if {[string match u_core/* [get_full_name $pin]]} {
    set inside 1
    continue
  }
  if {!$inside} continue
  lappend nets [get_nets -of_objects $pin]
  if {[get_property $pin direction] eq "output"} {
    lappend cells [get_cells -of_objects $pin]
  }
}
set capture [get_cells -of_objects [get_property $path_end endpoint]]
set clock_pin [lmap pin [get_pins -of_objects $capture] { expr {[get_property $pin lib_pin_name] eq "CLK" ? $pin : [continue]} }]
set leaf [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
if {![llength $cells] || [llength $leaf] != 1} {
  error "no strip cell or no single clock leaf found behind u_core/bist_fail\[5\]"
}
set_timing_derate -early -cell_delay 0.1 $cells
set_timing_derate -early -net_delay 0.1 [lsort -unique $nets]
set_timing_derate -late -cell_delay 2.1 $leaf
puts "slow_hold: early delays derated to 0.1 on [join [lmap cell $cells { get_full_name $cell }] {, }] and its nets,\
late delay to 2.1 on [get_full_name $leaf], the clock leaf of [get_full_name $capture]"
