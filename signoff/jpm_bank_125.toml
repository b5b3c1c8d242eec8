# ----------------------------------------------------------------------
# jpm_bank_125.toml    bank sign-off configuration, 125 MHz grade
# ----------------------------------------------------------------------

include = ["signoff/jpm_bank_125.limits.toml", "signoff/jpm_bank.common.toml"]
design  = "designs/jpm_bank_125.json"

[files]
synth = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/grade125/1_2_yosys.v"
odb   = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/grade125_eco/6_final.odb"
gds   = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/grade125_eco/6_final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/jpm_bank_125/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jpm_bank_125/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/jpm_bank_125/mbist.sdc"]

# ======================================================================
# Port budgets
# ======================================================================

# Derived from the speed grade's floorplan (Dalkeith-JPM constraints,
# section 3): what the top's wires and logic leave of each core cycle
# at the pin.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 6.74]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Scoreboard answer, after the top's compare
[[timing.port]]
name     = "sb_hold"
input_ns = [0.0, 5.97]

# Read request to the top's compare
[[timing.port]]
name      = "sb_*"
output_ns = [0.0, 7.14]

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
