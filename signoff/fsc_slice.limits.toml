# ----------------------------------------------------------------------
# fsc_slice.limits.toml
# Slice sign-off limits
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
# Twice the 20,000-cell estimate, because synthesis settings alone move
# the count by half
cells = 40000

# The slice's share of the 3% per rail. The top has the other 2.5%.
[limits]
ir_drop_pct = 0.5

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Sign-off adds this figure to each macro's own Liberty power, which its
# clock pin alone puts at about 3 mW at 1.125 GHz. The data SRAM gets 2 mW
# more, which brings it to the specification's 5 mW. The tag SRAM's
# Liberty power alone exceeds its 1 mW, so nothing is added, and its drop
# is overstated.
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x28 = 0.0

# Outline at the specification's starting utilization of 52%, fixed at
# RTL freeze (115.236 x 135.270 um)
[[goal]]
figure = "die_area_um2"
max = 15600
