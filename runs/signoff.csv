name,figure,value
tso,bench_header_latency_cycles,10
tso,bench_large_send_cycles,1156
tso,cell_area_um2,12912.8
tso,core_area_um2,54313.4
tso,die_area_um2,55333.5
tso,excepted_endpoints,24
tso,exceptions,6
tso,hold_slack_ns,0.003126
tso,max_delays_ns,5.4715
tso,period_ns,0.943
tso,power_mw,105.485
tso,setup_slack_ns,0.003784
tso,synth_cells,70435
tso,timed_endpoints,64094
tso,wire_length_um,1.14789e+06
tso_b0,bench_header_latency_cycles,10
tso_b0,bench_large_send_cycles,1156
tso_b0,cell_area_um2,13057.3
tso_b0,core_area_um2,54313.4
tso_b0,die_area_um2,55333.5
tso_b0,excepted_endpoints,24
tso_b0,exceptions,6
tso_b0,hold_slack_ns,0.000797
tso_b0,max_delays_ns,5.4715
tso_b0,period_ns,0.943
tso_b0,power_mw,105.836
tso_b0,setup_slack_ns,0.000684
tso_b0,synth_cells,89659
tso_b0,timed_endpoints,64094
tso_b0,wire_length_um,1.15029e+06
