name,figure,value
darbuka_ni,bench_cycles,4927
darbuka_ni,bench_request_flits_per_cycle,1
darbuka_ni,bench_request_latency_cycles,6
darbuka_ni,bench_response_flits_per_cycle,0.9994
darbuka_ni,bench_response_latency_cycles,6
darbuka_ni,cell_area_um2,9913.1
darbuka_ni,core_area_um2,36130.4
darbuka_ni,die_area_um2,37791.4
darbuka_ni,excepted_endpoints,0
darbuka_ni,exceptions,4
darbuka_ni,hold_slack_ns,0.000828
darbuka_ni,period_ns,0.8333
darbuka_ni,power_mw,81.474
darbuka_ni,setup_slack_ns,0.006397
darbuka_ni,synth_cells,47336
darbuka_ni,timed_endpoints,62640
darbuka_ni,wire_length_um,492291
darbuka_ni_final,bench_cycles,5375
darbuka_ni_final,bench_request_flits_per_cycle,1
darbuka_ni_final,bench_request_latency_cycles,6
darbuka_ni_final,bench_requests_inside_pool_off,18
darbuka_ni_final,bench_requests_inside_pool_on,76
darbuka_ni_final,bench_response_flits_per_cycle,0.9994
darbuka_ni_final,bench_response_latency_cycles,6
darbuka_ni_final,cell_area_um2,10825.9
darbuka_ni_final,core_area_um2,36130.4
darbuka_ni_final,die_area_um2,37791.4
darbuka_ni_final,excepted_endpoints,0
darbuka_ni_final,exceptions,4
darbuka_ni_final,hold_slack_ns,0.00602
darbuka_ni_final,period_ns,0.8333
darbuka_ni_final,power_mw,87.6392
darbuka_ni_final,setup_slack_ns,0.020027
darbuka_ni_final,synth_cells,57800
darbuka_ni_final,timed_endpoints,58604
darbuka_ni_final,wire_length_um,579371
