# fec_core, scan shift

# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# mode
set_case_analysis 1 [get_ports test_mode] ;# scan: resets from the pins, clamps open
set_case_analysis 1 [get_ports scan_en] ;# scan: chains shifting

# ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Budgets as in the functional mode, against the registers' mean clock
# arrival. The tester owns scan_in and scan_out at the top with 10 ns each
# side, and the top adds its share of 1.0 ns in and 1.2 ns out.
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 11.0 [get_ports scan_in*]
set_input_delay {*}$outside -min -0.2 [get_ports scan_in*]
set_output_delay {*}$outside -max 11.2 [get_ports scan_out*]
set_output_delay {*}$outside -min -0.2 [get_ports scan_out*]

# Under test_mode the partition reset comes straight from the rst_n pin of the
# top, which is asynchronous: bound its spread to one shift cycle and drop hold.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# functional ports, held to their functional budgets
set symbols [get_ports {sym_valid sym_soft* sym_chan* sym_seg_sync sym_field_sync}]
set_input_delay {*}$outside -max 5.0 $symbols
set_input_delay {*}$outside -min -0.2 $symbols

set decisions [get_ports dec_*]
set_output_delay {*}$outside -max 5.5 $decisions
set_output_delay {*}$outside -min -0.2 $decisions

set control [get_ports {sym_enable drain_req bist_mode bist_elem* bist_go ts_tready}]
set_input_delay {*}$outside -max 1.5 $control
set_input_delay {*}$outside -min -0.2 $control

set status [get_ports {out_idle chan_locked* cw_* bist_done bist_fail*}]
set_output_delay {*}$outside -max 1.4 $status
set_output_delay {*}$outside -min -0.2 $status

set packets [get_ports {ts_tvalid ts_tdata* ts_tlast ts_tid* ts_tuser}]
set_output_delay {*}$outside -max 2.0 $packets
set_output_delay {*}$outside -min -0.2 $packets
