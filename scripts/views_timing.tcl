# Timing model of a routed level at one corner, from sign-off's extraction

foreach library $::env(VIEWS_LIBERTY) { read_liberty $library }
read_db $::env(VIEWS_ODB)
read_sdc $::env(VIEWS_SDC)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEWS_SPEF)] 1]
read_spef $::env(VIEWS_SPEF)
sta::set_path_divider /

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_parasitic_annotation
write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_OUT)
puts "views: timing model $::env(VIEWS_OUT) written"
