name,figure,value
bodrum,bench_cycles_per_bunch,2
bodrum,bench_latency_cycles,14
bodrum,bench_latency_spread_cycles,0
bodrum,cell_area_um2,156007
bodrum,core_area_um2,3.48483e+06
bodrum,die_area_um2,3.57255e+06
bodrum,excepted_endpoints,992
bodrum,exceptions,10
bodrum,hold_slack_ns,-0.019714
bodrum,latency_variation_cycles,0
bodrum,max_delays_ns,12.5
bodrum,period_ns,12.5
bodrum,power_mw,66.6044
bodrum,setup_slack_ns,-0.165029
bodrum,synth_cells,7979
bodrum,timed_endpoints,9305
bodrum,wire_length_um,1.3569e+06
sector,bench_cycles_per_bunch,2
sector,bench_latency_cycles,14
sector,bench_latency_spread_cycles,0
sector,cell_area_um2,138311
sector,core_area_um2,363211
sector,die_area_um2,378510
sector,excepted_endpoints,0
sector,exceptions,4
sector,hold_slack_ns,0.09816
sector,period_ns,12.5
sector,power_mw,7.26572
sector,setup_slack_ns,0.133309
sector,synth_cells,17284
sector,timed_endpoints,5410
sector,wire_length_um,1.02205e+06
