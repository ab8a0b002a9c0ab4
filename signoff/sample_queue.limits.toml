# Sample queue, flat block: the specification's limits for the 1.1 GHz
# speed grade. Port budgets keep their delays outside the block in ns, so the
# share of the period left inside it shrinks.
kind = "block"
kit = "asap7"

# The size check allows 1.5 times this, so synthesis may reach 96,000
# cells: twice the 48,000-cell estimate, because synthesis settings alone
# move the count by half.
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.909

# Functional clocks: core at 1.1 GHz, AXI synchronous at half of it
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_sensor"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 200 MHz on every clock port
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_axi"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_sensor"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# Functional port budgets, by interface
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tex_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "spill_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "refill_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift: tester budgets on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock, reset and test ports in functional mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput of the sustained workload, four per cycle in and out.
# The window is 2,000 cycles or more, so its edges cost under 0.5%.
[[goal]]
figure = "bench_ingest_records_per_cycle"
min = 3.98

[[goal]]
figure = "bench_drain_samples_per_cycle"
min = 3.98

# Uncontended latency from ingest acceptance to sample out
[[goal]]
figure = "bench_latency_cycles"
max = 10

# Outline fixed at RTL freeze: 56% utilization of the routed cell area at an
# aspect of 1.6:1 gives a die of 209.682 x 133.920 um (the specification's
# Floorplan section). The speed grade keeps this outline, so it fits the same
# slot.
[[goal]]
figure = "die_area_um2"
max = 28081
