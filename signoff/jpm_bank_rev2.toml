# ----------------------------------------------------------------------
# jpm_bank_rev2.toml    release 1.1 bank sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/jpm_bank.limits.toml", "signoff/jpm_bank.common.toml", "signoff/jpm_bank.grade115.toml"]
name    = "jpm_bank-rev2"
design  = "designs/jpm_bank_rev2.json"

# The bank's RTL is that of release 1.0, so its synthesis stands
[files]
synth = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/base/1_2_yosys.v"
odb   = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/rev2/6_final.odb"
gds   = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/rev2/6_final.gds"

# ======================================================================
# Frozen layout
# ======================================================================

# Release 1.0's final database. The ECO adds only spare cells, in free
# sites, so the logic and the clock tree stand as they were.
[frozen]
start  = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/eco/6_final.odb"
keep   = ["logic", "clock_tree", "placement", "pins", "pin_order", "ports", "outline"]
except = ["spare_*"]
reason = "release 1.1 adds spare cells in free sites of release 1.0's routed bank; they join no net of the design"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
