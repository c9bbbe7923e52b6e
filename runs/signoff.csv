name,figure,value
bodrum,bench_cycles_per_bunch,2
bodrum,bench_latency_cycles,14
bodrum,bench_latency_spread_cycles,0
bodrum,cell_area_um2,146544
bodrum,core_area_um2,3.06277e+06
bodrum,die_area_um2,3.14495e+06
bodrum,excepted_endpoints,1028
bodrum,exceptions,10
bodrum,hold_slack_ns,0.080325
bodrum,latency_variation_cycles,0
bodrum,max_delays_ns,12.5
bodrum,period_ns,12.5
bodrum,power_mw,63.8844
bodrum,setup_slack_ns,0.093022
bodrum,synth_cells,8089
bodrum,timed_endpoints,9462
bodrum,wire_length_um,1.13202e+06
sector,bench_cycles_per_bunch,2
sector,bench_latency_cycles,14
sector,bench_latency_spread_cycles,0
sector,cell_area_um2,123850
sector,core_area_um2,270416
sector,die_area_um2,283640
sector,excepted_endpoints,0
sector,exceptions,4
sector,hold_slack_ns,0.096503
sector,period_ns,12.5
sector,power_mw,6.61498
sector,setup_slack_ns,0.146126
sector,synth_cells,14282
sector,timed_endpoints,5098
sector,wire_length_um,866917
