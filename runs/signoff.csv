name,figure,value
darbuka_ni,bench_cycles,4927
darbuka_ni,bench_request_flits_per_cycle,1
darbuka_ni,bench_request_latency_cycles,6
darbuka_ni,bench_response_flits_per_cycle,0.9994
darbuka_ni,bench_response_latency_cycles,6
darbuka_ni,cell_area_um2,9800.27
darbuka_ni,core_area_um2,36130.4
darbuka_ni,die_area_um2,37791.4
darbuka_ni,excepted_endpoints,0
darbuka_ni,exceptions,4
darbuka_ni,hold_slack_ns,0.002074
darbuka_ni,period_ns,0.8333
darbuka_ni,power_mw,81.1109
darbuka_ni,setup_slack_ns,0.008217
darbuka_ni,synth_cells,47336
darbuka_ni,timed_endpoints,62640
darbuka_ni,wire_length_um,485596
