# bodrum top level: limits from the Bodrum-CST specification
kind = "block"
kit = "sky130hd"
cells = 20000                  # ceiling: twice the planned 10,000 placed cells of the top's own logic

[timing]
max_delay_ns = 12.5            # longest bound on a crossing or an asynchronous input: one core period

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.5               # 80 MHz, two cycles per 25 ns bunch crossing
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0               # 50 MHz AHB fabric, asynchronous to clk_core
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0               # 20 MHz scan shift
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 50.0               # 20 MHz scan shift
uncertainty_ns = [0.05, 0.6]

# map input, west edge
[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 5.0]

# results, east edge
[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 5.6]

# AHB-Lite, north edge
[[timing.port]]
name = "hsel"
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "haddr*"
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "htrans*"
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "hwrite"
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "hsize*"
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "hwdata*"
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "hready"
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "hresetn"               # released synchronously to hclk by the AHB system, so timed like the bus
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = "hrdata*"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "hreadyout"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "hresp"
modes = ["func"]
output_ns = [0.0, 10.0]

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; each partition holds 1.0

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_8x1024_8 = 3.0 }   # specified SRAM power

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# throughput: one bunch every two core cycles, deadtime-free
[[goal]]
figure = "bench_cycles_per_bunch"
max = 2.0

# latency: constant, at most 16 core cycles to the bunch's second result word
[[goal]]
figure = "bench_max_latency_cycles"
max = 16

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "latency_variation_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# die fixed at RTL freeze from 50% partition utilization: 2467.44 x 1196.12 um
[[goal]]
figure = "die_area_um2"
max = 2952000
