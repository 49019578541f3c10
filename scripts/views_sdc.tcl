# Constraints of one mode of a routed level with every budget resolved to a number

# Every corner that sign-off times is loaded, each with its own libraries
# and parasitics (VIEWS_CORNERS names them; VIEWS_LIBERTY_<corner> and
# VIEWS_SPEF_<corner> give them), so that a budget's reference pin is the
# register nearest the mean at all of them together. Sign-off picks it at
# each corner in a session of its own; a pin picked at the slow corner alone
# stood 0.012 ns off the fast corner's mean in run 019, and the standby
# mode's setup slack read back from the views differed from sign-off's by as
# much at that corner.
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(VIEWS_LIBERTY_$corner) { read_liberty -corner $corner $library }
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

# The budgets are measured from the mean arrival at the port registers, as
# sign-off measures them, so the clocks are propagated before the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEWS_OUT)
puts "views: constraints $::env(VIEWS_OUT) written"
