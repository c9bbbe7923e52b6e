# sector partition: limits from the Bodrum-CST specification
kind = "block"
kit = "sky130hd"
cells = 36000                  # ceiling: twice the planned 18,000 placed cells

[timing]
max_delay_ns = 12.5            # longest bound on a crossing or an asynchronous input: one core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.5               # 80 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0               # 20 MHz scan shift
uncertainty_ns = [0.05, 0.4]

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# outline fixed at RTL freeze from 50% utilization: 520.72 x 440.80 um
[[goal]]
figure = "die_area_um2"
max = 230000
