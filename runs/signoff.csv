name,figure,value
kiviuq_rob,bench_cycles,18258
kiviuq_rob,bench_idle_end_ns,4241
kiviuq_rob,bench_idle_start_ns,713
kiviuq_rob,bench_release_gbps,53.46
kiviuq_rob,bench_release_latency_cycles,5
kiviuq_rob,bench_steady_end_ns,7777
kiviuq_rob,bench_steady_start_ns,1659
kiviuq_rob,cell_area_um2,11620.7
kiviuq_rob,core_area_um2,44138.8
kiviuq_rob,die_area_um2,45070.1
kiviuq_rob,excepted_endpoints,29222
kiviuq_rob,exceptions,34
kiviuq_rob,hold_slack_ns,0.004805
kiviuq_rob,max_delays_ns,1.176
kiviuq_rob,period_ns,1.176
kiviuq_rob,power_mw,61.9638
kiviuq_rob,setup_slack_ns,0.001707
kiviuq_rob,synth_cells,76197
kiviuq_rob,timed_endpoints,86785
kiviuq_rob,wire_length_um,877703
