# ----------------------------------------------------------------------
# fsc_top.limits.toml
# Top-level sign-off limits
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
# Twice the 16,000-cell estimate of the top's own logic, because synthesis
# settings alone move the count by half
cells = 32000

# The top's share of the 3% per rail. The slice has the other 0.5%.
[limits]
ir_drop_pct = 2.5

[timing]
max_slew_ns = 0.250

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 0.889
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.027]

[[timing.port]]
name = ["lk0_*", "lk1_*"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = ["host_*"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports follow the APB budget, the other 100 MHz interface
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads for every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained rate of the workload run on uniformly hashed hits
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.9

# Worst uncontended hit, from its own bench run
[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# Outline fixed at RTL freeze: two columns of four slices at the
# specification's starting utilization, the 12 um column channel, a 30 um
# west strip and an 18 um east strip (290.472 x 580.944 um)
[[goal]]
figure = "die_area_um2"
max = 168800

# A 1:2 rectangle, long side west
[[goal]]
figure = "outline_ratio"
value = "die_height_um / die_width_um"
min = 1.99
max = 2.01
