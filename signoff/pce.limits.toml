# Phase-coherence engine: the specification's sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling of twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]

# Core clock, 115 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# Register clock, 50 MHz, asynchronous to the core clock
[[timing.clock]]
name = "clk_csr"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# Scan shift at 20 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# ADC lanes from the west
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 3.5]

# Sweep sequencer to the north
[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# Result link to the east, its ready input included
[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Register port on the south edge, 9 ns of its 20 ns period
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every port in scan shift, 20 ns of the 50 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Test and reset ports in functional mode, and every port's driver and load
[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

# Four samples per cycle in the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# Last sample of a point to the last beat of its record, link ready
[[goal]]
figure = "bench_result_latency_cycles"
max = 17

# Outline fixed at RTL freeze: 47% starting utilization at 1.6:1 gives a die of 2,476.80 x 1,557.36 um
[[goal]]
figure = "die_area_um2"
max = 3857270
