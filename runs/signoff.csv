name,figure,value
packet_core,bench_instructions_per_nibble,4.32
packet_core,bench_shm_load_latency_cycles,6
packet_core,cell_area_um2,310299
packet_core,core_area_um2,844480
packet_core,die_area_um2,859434
packet_core,excepted_endpoints,0
packet_core,exceptions,4
packet_core,hold_slack_ns,0.047903
packet_core,period_ns,8.51
packet_core,power_mw,11.8528
packet_core,setup_slack_ns,0.634201
packet_core,synth_cells,16154
packet_core,timed_endpoints,10943
packet_core,wire_length_um,1.31583e+06
