name,figure,value
voq_slice-base,bench_enqueue_pct,99.99
voq_slice-base,bench_grant_latency_max,6
voq_slice-base,bench_request_pct,100
voq_slice-base,cell_area_um2,20656.4
voq_slice-base,core_area_um2,51163.9
voq_slice-base,die_area_um2,52152.3
voq_slice-base,excepted_endpoints,0
voq_slice-base,exceptions,2
voq_slice-base,hold_slack_ns,-0.187911
voq_slice-base,period_ns,0.941
voq_slice-base,power_mw,81.451
voq_slice-base,setup_slack_ns,-1.88959
voq_slice-base,synth_cells,128187
voq_slice-base,timed_endpoints,56372
voq_slice-base,wire_length_um,1.55618e+06
