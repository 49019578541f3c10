# fec_core, functional mode

# clk
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# mode
set_case_analysis 0 [get_ports test_mode] ;# functional: test mode off
set_case_analysis 0 [get_ports scan_en] ;# functional: no scan shift

# ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# Budgets count from the mean clock arrival at the partition's registers,
# which the top brings to the strip's mean. Each maximum is the outside
# budget, if any, plus the top's share of the interface. Every minimum is
# -0.2 ns: a strip port register may lead the strip's mean by 0.2 ns and the
# partition's mean may trail it by 0.1 ns, less at least 0.1 ns of clock to
# output.
set outside [at_mean_arrival clk]

# equalizer symbols, unregistered through the top
set symbols [get_ports {sym_valid sym_soft* sym_chan* sym_seg_sync sym_field_sync}]
set_input_delay {*}$outside -max 5.0 $symbols
set_input_delay {*}$outside -min -0.2 $symbols

# decisions, through their clamps to the west pins
set decisions [get_ports dec_*]
set_output_delay {*}$outside -max 5.5 $decisions
set_output_delay {*}$outside -min -0.2 $decisions

# control from the strip registers (sequencer, BIST, u_axis_out)
set control [get_ports {rst_n sym_enable drain_req bist_mode bist_elem* bist_go ts_tready}]
set_input_delay {*}$outside -max 1.5 $control
set_input_delay {*}$outside -min -0.2 $control

# status to the strip registers
set status [get_ports {out_idle chan_locked* cw_* bist_done bist_fail*}]
set_output_delay {*}$outside -max 1.4 $status
set_output_delay {*}$outside -min -0.2 $status

# Packets get the largest share, because the top's side runs on through the
# take logic and beat multiplexer of u_axis_out before its registers.
set packets [get_ports {ts_tvalid ts_tdata* ts_tlast ts_tid* ts_tuser}]
set_output_delay {*}$outside -max 2.0 $packets
set_output_delay {*}$outside -min -0.2 $packets

# scan ports outside shift: 1.0 ns at the board plus the top's share
set_input_delay {*}$outside -max 2.0 [get_ports scan_in*]
set_input_delay {*}$outside -min -0.2 [get_ports scan_in*]
set_output_delay {*}$outside -max 2.2 [get_ports scan_out*]
set_output_delay {*}$outside -min -0.2 [get_ports scan_out*]
