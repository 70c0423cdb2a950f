name,figure,value
balaguer_rte,bench_instructions_per_nibble,4.32
balaguer_rte,bench_shm_load_latency_cycles,6
balaguer_rte,cell_area_um2,346784
balaguer_rte,core_area_um2,5.7889e+06
balaguer_rte,die_area_um2,5.82657e+06
balaguer_rte,excepted_endpoints,996
balaguer_rte,exceptions,10
balaguer_rte,hold_slack_ns,0.05332
balaguer_rte,max_delays_ns,48.51
balaguer_rte,period_ns,8.51
balaguer_rte,power_mw,56.0111
balaguer_rte,setup_slack_ns,0.221386
balaguer_rte,synth_cells,10043
balaguer_rte,timed_endpoints,20948
balaguer_rte,wire_length_um,2.19167e+06
packet_core,bench_instructions_per_nibble,4.32
packet_core,bench_shm_load_latency_cycles,6
packet_core,cell_area_um2,304246
packet_core,core_area_um2,840780
packet_core,die_area_um2,855698
packet_core,excepted_endpoints,0
packet_core,exceptions,4
packet_core,hold_slack_ns,0.076724
packet_core,period_ns,8.51
packet_core,power_mw,10.2329
packet_core,setup_slack_ns,0.630378
packet_core,synth_cells,15674
packet_core,timed_endpoints,11045
packet_core,wire_length_um,1.32554e+06
