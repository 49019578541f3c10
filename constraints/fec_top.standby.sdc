# fec_top, standby

# clk and aclk
create_clock -name clk -period 8.695 [get_ports clk]
# The chip divides aclk from clk with rising edges aligned, so the two are
# created with the same origin and timed together as synchronous clocks.
create_clock -name aclk -period 17.39 -waveform {0 8.695} [get_ports aclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
set_case_analysis 0 [get_ports test_mode] ;# functional: test mode off
set_case_analysis 0 [get_ports scan_en] ;# functional: no scan shift

# VDD_SW is off: the sequencer holds every clamp set and stops the partition
# clock, so only the strip is timed. The values stand on the leaf pins that
# clamp_en_q, dec_open_q and core_clk_en_q of u_pwr drive: the enables (0) of
# the clamp_lo gates, clamp_n from clamp_en_q and dec_clamp_n from dec_open_q
# on the decisions' gates, clamp (1) on the clamp_hi gate, and the clock
# gate's enable (0).
set_case_analysis 0 [get_pins {g_clamp[*].u_clamp/u_cell/B}] ;# clamp_lo gates holding 0
set_case_analysis 1 [get_pins u_out_idle_clamp/u_cell/B] ;# clamp_hi gate holding out_idle at 1
set_case_analysis 0 [get_pins u_core_cg/u_cell/GATE] ;# partition clock stopped

# ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# clk: equalizer, west
set outside [at_mean_arrival clk]
set symbols [get_ports {sym_valid sym_soft* sym_chan* sym_seg_sync sym_field_sync}]
set_input_delay {*}$outside -max 4.0 $symbols
set_input_delay {*}$outside -min 0.0 $symbols
set decisions [get_ports {dec_valid dec_chan* dec_phase* dec_symbol*}]
set_output_delay {*}$outside -max 4.3 $decisions
set_output_delay {*}$outside -min 0.0 $decisions

# clk: TS demultiplexer, east
set_input_delay {*}$outside -max 3.5 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set packets [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tid* m_axis_tuser*}]
set_output_delay {*}$outside -max 3.5 $packets
set_output_delay {*}$outside -min 0.0 $packets

# clk: supply request to the board and scan, south
# Outside shift the scan ports are slow board signals with 1 ns each side.
set_output_delay {*}$outside -max 1.0 [get_ports pwr_switch_en]
set_output_delay {*}$outside -min 0.0 [get_ports pwr_switch_en]
set_input_delay {*}$outside -max 1.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_output_delay {*}$outside -max 1.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

# aclk: AXI4-Lite, south
set outside [at_mean_arrival aclk]
set control_in [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set_input_delay {*}$outside -max 7.8 $control_in
set_input_delay {*}$outside -min 0.0 $control_in
set control_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_output_delay {*}$outside -max 7.8 $control_out
set_output_delay {*}$outside -min 0.0 $control_out
# aclk: interrupt, south
set_output_delay {*}$outside -max 1.0 [get_ports irq]
set_output_delay {*}$outside -min 0.0 [get_ports irq]
set_input_delay {*}$outside -max 1.0 [get_ports {scan_in[9]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$outside -max 1.0 [get_ports {scan_out[9]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[9]}]

# Resets and rail-good are asynchronous: each is bounded to one clk period
# from its pin, so that a synchronizer or the test-mode reset path sees a clean
# edge, and has no hold check.
set asynchronous [get_ports {rst_n aresetn pwr_rail_good}]
set_max_delay -ignore_clock_latency 8.695 -from $asynchronous
set_false_path -hold -from $asynchronous
