# ----------------------------------------------------------------------
# jpm_top_125.limits.toml    top level limits of the 125 MHz speed
#                            grade, from the specification
# ----------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# A ceiling of twice the estimated 13,000 cells of the top's own logic,
# because synthesis settings alone move the count by half
cells = 26000

# The 2% drop at 1.25 times peak power is 1.6% at peak power, because
# static drop is linear in current. The top takes 1.3% of it, since the
# banks' current crosses its grid, and the banks the other 0.3%.
[limits]
ir_drop_pct = 1.3

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# ======================================================================
# Clocks
# ======================================================================

# 125 MHz at slow, 1.08 V, 125 C, in func and in memory BIST
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# Setup uncertainty in shift is not specified
[[timing.clock]]
name           = "test_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.0]

# ======================================================================
# Ports
# ======================================================================

# Force-array lanes, adjacent neighbour. The neighbour's delay is kept
# in nanoseconds, not scaled with the period.
[[timing.port]]
name      = "fa*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Host stream, across the die
[[timing.port]]
name      = "s_axis_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

# AHB-Lite
[[timing.port]]
name      = "ahb_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ======================================================================
# Goals
# ======================================================================

# One sweep of 2,048 particles, about 1,540 core cycles
[[goal]]
figure = "bench_sweep_cycles"
max    = 1600

# The speed grade keeps release 1's outline: four banks at their 53%
# outline, the 800 um top column and the ring, 3,550.56 x 2,022.30 um
# (7,180,300 um2), with 1% for the grid of the rows
[[goal]]
figure = "die_area_um2"
max    = 7255000
