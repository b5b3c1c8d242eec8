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
# section 8): what the top's wires and logic leave of each core cycle at
# the pin. The entry for every port carries the loosest output budget,
# the check's next slot, and the registered outputs are held tighter.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Scoreboard answer, from the top's registers
[[timing.port]]
name     = "sb_hold"
input_ns = [0.0, 4.6]

# Write-back broadcast from the die centre, and the write report
[[timing.port]]
name      = "wb_*"
input_ns  = [0.0, 4.5]
output_ns = [0.0, 6.74]

# Lane register out, ready from the north edge
[[timing.port]]
name      = "fa_*"
input_ns  = [0.0, 5.0]
output_ns = [0.0, 6.74]

# Registered status and BIST results
[[timing.port]]
name      = "ctl_*"
output_ns = [0.0, 6.74]

[[timing.port]]
name      = "bist_*"
output_ns = [0.0, 6.74]

# Test controls from the west edge, chain ends to the top's segments
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 6.74]

[[timing.port]]
name     = "test_mode"
input_ns = [0.0, 4.0]
