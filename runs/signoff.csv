name,figure,value
tso,bench_header_latency_cycles,10
tso,bench_large_send_cycles,1163
tso,cell_area_um2,11982.1
tso,core_area_um2,54313.4
tso,die_area_um2,55333.5
tso,excepted_endpoints,16
tso,exceptions,10
tso,hold_slack_ns,-0.007945
tso,max_delays_ns,12.829
tso,period_ns,0.943
tso,power_mw,102.82
tso,setup_slack_ns,-0.015438
tso,synth_cells,65383
tso,timed_endpoints,61788
tso,wire_length_um,1.02637e+06
