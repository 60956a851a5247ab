name,figure,value
lisboa_acq,bench_latency_cycles,103
lisboa_acq,bench_throughput_msym_s,496
lisboa_acq,cell_area_um2,15471.5
lisboa_acq,core_area_um2,45720.5
lisboa_acq,die_area_um2,46892.3
lisboa_acq,excepted_endpoints,16
lisboa_acq,exceptions,12
lisboa_acq,hold_slack_ns,0.00112
lisboa_acq,max_delays_ns,1
lisboa_acq,period_ns,1
lisboa_acq,power_mw,83.5761
lisboa_acq,setup_slack_ns,0.015004
lisboa_acq,synth_cells,88817
lisboa_acq,timed_endpoints,68373
lisboa_acq,wire_length_um,683896
