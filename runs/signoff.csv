name,figure,value
tso,bench_header_latency_cycles,10
tso,bench_large_send_cycles,1163
tso,cell_area_um2,11949
tso,core_area_um2,54313.4
tso,die_area_um2,55333.5
tso,excepted_endpoints,16
tso,exceptions,10
tso,hold_slack_ns,-0.001343
tso,max_delays_ns,12.829
tso,period_ns,0.943
tso,power_mw,102.665
tso,setup_slack_ns,0.005599
tso,synth_cells,65383
tso,timed_endpoints,61788
tso,wire_length_um,1.02514e+06
tso_b0,bench_header_latency_cycles,10
tso_b0,bench_large_send_cycles,1163
tso_b0,cell_area_um2,12135.6
tso_b0,core_area_um2,54313.4
tso_b0,die_area_um2,55333.5
tso_b0,excepted_endpoints,16
tso_b0,exceptions,10
tso_b0,hold_slack_ns,-0.003102
tso_b0,max_delays_ns,12.829
tso_b0,period_ns,0.943
tso_b0,power_mw,103.169
tso_b0,setup_slack_ns,-0.02805
tso_b0,synth_cells,81896
tso_b0,timed_endpoints,61788
tso_b0,wire_length_um,1.02745e+06
