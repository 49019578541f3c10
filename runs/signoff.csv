name,figure,value
fec_core,bench_decision_latency_cycles,5
fec_core,bench_msym_per_s,43.128
fec_core,cell_area_um2,1.0274e+06
fec_core,core_area_um2,3.45543e+06
fec_core,die_area_um2,3.54798e+06
fec_core,excepted_endpoints,3582
fec_core,exceptions,6
fec_core,hold_slack_ns,-0.271682
fec_core,max_delays_ns,40
fec_core,period_ns,8.695
fec_core,power_mw,47.6706
fec_core,setup_slack_ns,-0.486419
fec_core,synth_cells,38737
fec_core,timed_endpoints,40468
fec_core,wire_length_um,2.41517e+06
