# ----------------------------------------------------------------------
# jpm_bank_125.limits.toml    bank partition limits of the 125 MHz
#                             speed grade, from the specification
# ----------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# A ceiling of twice the estimated 15,000 cells, because synthesis
# settings alone move the count by half. The speed grade's pipeline
# registers fit under it.
cells = 30000

# The 2% drop at 1.25 times peak power is 1.6% at peak power, because
# static drop is linear in current. The bank takes 0.3% of it, since
# its own grid drops little and most of its current crosses the top's.
[limits]
ir_drop_pct = 0.3

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# ======================================================================
# Clocks
# ======================================================================

# 125 MHz at slow, 1.08 V, 125 C, in func and in memory BIST
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.26]

# Setup uncertainty in shift is not specified
[[timing.clock]]
name           = "test_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.0]

# ======================================================================
# Goals
# ======================================================================

# The speed grade keeps release 1's outline: 53% utilization of the
# core less the SRAMs, 1,351.68 x 975.24 um (1,318,210 um2), with 1%
# for the grid of the rows
[[goal]]
figure = "die_area_um2"
max    = 1332000
