# cliffrose-acm, revision B: the specification's targets for the block level.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells; the ceiling is twice that, because
# synthesis settings alone move the count by half.
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_mw"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# Clocks, scan shift mode at 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_mw"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# E-band streams, reports and commands (clk_core, west edge)
[[timing.port]]
name = ["eb*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

# Microwave streams, reports and commands (clk_mw, south edge)
[[timing.port]]
name = ["mw*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# AXI4-Stream egress (clk_core, north edge)
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Configuration and status packets (clk_core, north edge)
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Drive and load at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained egress rate at the capped offered load (64 bits per core cycle)
[[goal]]
figure = "bench_throughput_pct"
min = 99.9

# E-band latency without contention, from the word that completes an
# in-order segment to its first egress word
[[goal]]
figure = "bench_eb_latency_cycles"
max = 8

# Outline fixed at RTL freeze: a 3:2 die at 52% starting utilization, from the
# frozen netlist's 429,592 um2 of standard cells and 1,590,268 um2 of SRAMs
# (die 2449.44 x 1632.96 um)
[[goal]]
figure = "die_area_um2"
min = 3995000
max = 4000000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.4985
max = 1.5015

# Release 1.1, power recovery: revision A's goal, at most 85% of release 1.0's
# 46.42 mW, on the sustained workload at the typical corner
[[goal]]
figure = "power_mw"
max = 39.4
