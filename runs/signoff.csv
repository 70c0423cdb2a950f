name,figure,value
balaguer_rte,bench_instructions_per_nibble,4.32
balaguer_rte,bench_shm_load_latency_cycles,6
balaguer_rte,cell_area_um2,347735
balaguer_rte,core_area_um2,5.7889e+06
balaguer_rte,die_area_um2,5.82657e+06
balaguer_rte,excepted_endpoints,996
balaguer_rte,exceptions,10
balaguer_rte,hold_slack_ns,0.051851
balaguer_rte,max_delays_ns,48.51
balaguer_rte,period_ns,8.51
balaguer_rte,power_mw,56.3068
balaguer_rte,setup_slack_ns,0.990777
balaguer_rte,synth_cells,10076
balaguer_rte,timed_endpoints,20972
balaguer_rte,wire_length_um,2.25283e+06
balaguer_rte_125mhz,bench_instructions_per_nibble,4.57
balaguer_rte_125mhz,bench_shm_load_latency_cycles,6
balaguer_rte_125mhz,cell_area_um2,347735
balaguer_rte_125mhz,core_area_um2,5.7889e+06
balaguer_rte_125mhz,die_area_um2,5.82657e+06
balaguer_rte_125mhz,excepted_endpoints,996
balaguer_rte_125mhz,exceptions,10
balaguer_rte_125mhz,hold_slack_ns,0.051851
balaguer_rte_125mhz,max_delays_ns,48
balaguer_rte_125mhz,period_ns,8
balaguer_rte_125mhz,power_mw,60.6716
balaguer_rte_125mhz,setup_slack_ns,0.480777
balaguer_rte_125mhz,synth_cells,10076
balaguer_rte_125mhz,timed_endpoints,20972
balaguer_rte_125mhz,wire_length_um,2.25283e+06
packet_core,bench_instructions_per_nibble,4.32
packet_core,bench_shm_load_latency_cycles,6
packet_core,cell_area_um2,306717
packet_core,core_area_um2,840780
packet_core,die_area_um2,855698
packet_core,excepted_endpoints,0
packet_core,exceptions,4
packet_core,hold_slack_ns,0.044219
packet_core,period_ns,8.51
packet_core,power_mw,10.2358
packet_core,setup_slack_ns,1.01171
packet_core,synth_cells,15816
packet_core,timed_endpoints,11045
packet_core,wire_length_um,1.30361e+06
packet_core_125mhz,bench_instructions_per_nibble,4.57
packet_core_125mhz,bench_shm_load_latency_cycles,6
packet_core_125mhz,cell_area_um2,306717
packet_core_125mhz,core_area_um2,840780
packet_core_125mhz,die_area_um2,855698
packet_core_125mhz,excepted_endpoints,0
packet_core_125mhz,exceptions,4
packet_core_125mhz,hold_slack_ns,0.044219
packet_core_125mhz,period_ns,8
packet_core_125mhz,power_mw,11.1417
packet_core_125mhz,setup_slack_ns,0.501705
packet_core_125mhz,synth_cells,15816
packet_core_125mhz,timed_endpoints,11045
packet_core_125mhz,wire_length_um,1.30361e+06
