name,figure,value
fec_core,bench_decision_latency_cycles,5
fec_core,bench_msym_per_s,43.128
fec_core,cell_area_um2,1.02157e+06
fec_core,core_area_um2,3.67239e+06
fec_core,die_area_um2,3.7678e+06
fec_core,excepted_endpoints,3570
fec_core,exceptions,6
fec_core,hold_slack_ns,0.053912
fec_core,max_delays_ns,40
fec_core,period_ns,8.695
fec_core,power_mw,44.2904
fec_core,setup_slack_ns,0.732219
fec_core,synth_cells,38737
fec_core,timed_endpoints,40462
fec_core,wire_length_um,2.52729e+06
fec_core_rev2,bench_decision_latency_cycles,5
fec_core_rev2,bench_msym_per_s,43.128
fec_core_rev2,cell_area_um2,1.02157e+06
fec_core_rev2,core_area_um2,3.67239e+06
fec_core_rev2,die_area_um2,3.7678e+06
fec_core_rev2,excepted_endpoints,3570
fec_core_rev2,exceptions,6
fec_core_rev2,hold_slack_ns,0.053912
fec_core_rev2,max_delays_ns,40
fec_core_rev2,period_ns,8.695
fec_core_rev2,power_mw,44.2938
fec_core_rev2,setup_slack_ns,0.732219
fec_core_rev2,synth_cells,38708
fec_core_rev2,timed_endpoints,40462
fec_core_rev2,wire_length_um,2.52956e+06
fec_top,bench_decision_latency_cycles,5
fec_top,bench_msym_per_s,43.128
fec_top,cell_area_um2,58919
fec_top,core_area_um2,4.21382e+06
fec_top,die_area_um2,4.30938e+06
fec_top,excepted_endpoints,494
fec_top,exceptions,15
fec_top,hold_slack_ns,0.076312
fec_top,max_delays_ns,48.695
fec_top,period_ns,8.695
fec_top,power_mw,48.832
fec_top,setup_slack_ns,1.85385
fec_top,synth_cells,2696
fec_top,timed_endpoints,3273
fec_top,wire_length_um,190629
fec_top_rev2,bench_decision_latency_cycles,5
fec_top_rev2,bench_msym_per_s,43.128
fec_top_rev2,cell_area_um2,58919
fec_top_rev2,core_area_um2,4.21382e+06
fec_top_rev2,die_area_um2,4.30938e+06
fec_top_rev2,excepted_endpoints,494
fec_top_rev2,exceptions,15
fec_top_rev2,hold_slack_ns,0.075268
fec_top_rev2,max_delays_ns,48.695
fec_top_rev2,period_ns,8.695
fec_top_rev2,power_mw,48.8368
fec_top_rev2,setup_slack_ns,1.85173
fec_top_rev2,synth_cells,2691
fec_top_rev2,timed_endpoints,3273
fec_top_rev2,wire_length_um,192124
