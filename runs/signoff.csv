name,figure,value
balaguer_rte,bench_instructions_per_nibble,4.32
balaguer_rte,bench_shm_load_latency_cycles,6
balaguer_rte,cell_area_um2,382568
balaguer_rte,core_area_um2,5.7889e+06
balaguer_rte,die_area_um2,5.82657e+06
balaguer_rte,excepted_endpoints,996
balaguer_rte,exceptions,10
balaguer_rte,hold_slack_ns,0.063603
balaguer_rte,max_delays_ns,48.51
balaguer_rte,period_ns,8.51
balaguer_rte,power_mw,75.894
balaguer_rte,setup_slack_ns,0.137475
balaguer_rte,synth_cells,15377
balaguer_rte,timed_endpoints,20842
balaguer_rte,wire_length_um,2.38137e+06
packet_core,bench_instructions_per_nibble,4.32
packet_core,bench_shm_load_latency_cycles,6
packet_core,cell_area_um2,308058
packet_core,core_area_um2,840780
packet_core,die_area_um2,855698
packet_core,excepted_endpoints,0
packet_core,exceptions,4
packet_core,hold_slack_ns,0.079867
packet_core,period_ns,8.51
packet_core,power_mw,11.8809
packet_core,setup_slack_ns,0.553783
packet_core,synth_cells,16111
packet_core,timed_endpoints,10963
packet_core,wire_length_um,1.26974e+06
