# Cedar-WBM port partition: the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# twice the partition's estimate of 16,000 cells
cells = 32000

# 3% per rail, shared out as 2.0% in a partition and 1.0% at the top
[limits]
ir_drop_pct = 2.0

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.524
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 9.412
uncertainty_ns = [0.05, 0.3]

# scan shift at 20 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# landing budgets, from the workload run's FIGURE lines
[[goal]]
figure = "bench_land_cycles"
max = 280

[[goal]]
figure = "bench_header_cycles"
max = 12

# partition outline fixed at RTL freeze: 2,420.16 x 612.36 um, which gives
# the specification's 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1482100
