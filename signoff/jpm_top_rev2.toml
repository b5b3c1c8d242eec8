# ----------------------------------------------------------------------
# jpm_top_rev2.toml    release 1.1 top-level sign-off configuration
# ----------------------------------------------------------------------

include  = ["signoff/jpm_top.limits.toml", "signoff/jpm_top.common.toml", "signoff/jpm_top.grade115.toml"]
name     = "jpm_top-rev2"
design   = "designs/jpm_top_rev2.json"
patience = 4

# The patched RTL resynthesized, so that equiv and rtl prove the ECO's
# netlist against release 1.1's RTL
[files]
synth = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/rev2/1_2_yosys.v"
odb   = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/rev2/6_final.odb"
gds   = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/rev2/6_final.gds"

# ======================================================================
# Bank partition
# ======================================================================

# Release 1.1's bank, with its spare cells. The top keeps the abstract
# that it was laid out with, and its sign-off takes the timing, the GDS
# and the sign-off report of the bank's release 1.1.
[[macro]]
name   = "jpm_bank"
lef    = "build/flow/jpm_bank/views/base/jpm_bank.lef"
gds    = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/rev2/6_final.gds"
lib    = { slow = "build/flow/jpm_bank/views/rev2/jpm_bank_slow.lib", typical = "build/flow/jpm_bank/views/rev2/jpm_bank_typ.lib", fast = "build/flow/jpm_bank/views/rev2/jpm_bank_fast.lib" }
report = "build/signoff/jpm_bank-rev2/report.json"

# ======================================================================
# Frozen layout
# ======================================================================

# Release 1.0's final database. The ECO adds cells in free sites and
# reroutes only the nets that it touches.
[frozen]
start  = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/eco/6_final.odb"
keep   = ["placement", "pins", "pin_order", "ports", "outline"]
reason = "release 1.1 is a functional ECO with spare cells on release 1.0's routed top"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
