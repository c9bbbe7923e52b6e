name,figure,value
sector,bench_cycles_per_bunch,2
sector,bench_latency_cycles,14
sector,bench_latency_spread_cycles,0
sector,cell_area_um2,125542
sector,core_area_um2,217850
sector,die_area_um2,229736
sector,excepted_endpoints,0
sector,exceptions,4
sector,hold_slack_ns,0.082389
sector,period_ns,12.5
sector,power_mw,6.66909
sector,setup_slack_ns,0.194657
sector,synth_cells,17396
sector,timed_endpoints,5410
sector,wire_length_um,833639
