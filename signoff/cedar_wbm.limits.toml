# Cedar-WBM top level: the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# twice the top level's own estimate of 13,000 cells
cells = 26000

# 3% per rail, shared out as 2.0% in a partition and 1.0% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.524
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rx*_clk"
modes = ["func"]
period_ns = 9.412
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# scan shift at 20 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# west: MAC receive inputs
[[timing.port]]
name = ["mac*_rx_*"]
modes = ["func"]
input_ns = [0.0, 4.2]

# west: transfer-ready and its ready input
[[timing.port]]
name = ["mac*_xrdy_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.3]

# west: receive credit
[[timing.port]]
name = ["mac*_credit*"]
modes = ["func"]
output_ns = [0.0, 4.3]

# east: buffer write ports
[[timing.port]]
name = ["bw*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# north: command and release
[[timing.port]]
name = ["cmd_*", "rel_*"]
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

# north: register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# north: read-return exit
[[timing.port]]
name = ["rr_out_*"]
modes = ["func"]
output_ns = [0.0, 4.8]

# south: read-return entry
[[timing.port]]
name = ["rr_in_*"]
modes = ["func"]
input_ns = [0.0, 4.8]

# every port in scan shift: a fifth of the 50 ns period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# drivers and loads of the neighbouring blocks, in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# landing budgets, from the workload run's FIGURE lines
[[goal]]
figure = "bench_land_cycles"
max = 280

[[goal]]
figure = "bench_header_cycles"
max = 12

# die outline fixed at RTL freeze: 2,770.56 x 2,831.64 um, near-square,
# with four partitions of 52% utilization and 20.16 um channels
[[goal]]
figure = "die_area_um2"
max = 7845300
