# ----------------------------------------------------------------------
# jpm_bank.grade115.toml    bank modes and port budgets at 115 MHz
# ----------------------------------------------------------------------

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/jpm_bank/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jpm_bank/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/jpm_bank/mbist.sdc"]

# ======================================================================
# Port budgets
# ======================================================================

# Derived from the top's floorplan (Dalkeith-JPM constraints, section 3):
# what the top's wires and logic leave of each core cycle at the pin.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 7.435]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Scoreboard answer, after the top's compare
[[timing.port]]
name     = "sb_hold"
input_ns = [0.0, 6.665]

# Read request to the top's compare
[[timing.port]]
name      = "sb_*"
output_ns = [0.0, 7.835]

# Write-back broadcast from the die centre
[[timing.port]]
name     = "wb_*"
input_ns = [0.0, 5.5]

# Lane ready from the north edge
[[timing.port]]
name     = "fa_ready"
input_ns = [0.0, 5.0]

# Test controls from the west edge
[[timing.port]]
name     = "scan_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name     = "test_mode"
input_ns = [0.0, 4.0]
