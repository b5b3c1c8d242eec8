# ----------------------------------------------------------------------
# jpm_bank.limits.toml    bank partition limits from the specification
# ----------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Twice the planned 15,000 cells
cells = 30000

# The 2% drop at 1.25 times peak power is 1.6% at peak power, because
# static drop is linear in current. The bank takes 0.5% of it.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# ======================================================================
# Clocks
# ======================================================================

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

# Setup uncertainty in shift is not specified
[[timing.clock]]
name           = "test_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.0]
