# ----------------------------------------------------------------------
# jpm_top_rev3.toml    release 1.2 top-level sign-off configuration
# ----------------------------------------------------------------------

include  = ["signoff/jpm_top.limits.toml", "signoff/jpm_top.common.toml", "signoff/jpm_top.grade115.toml"]
name     = "jpm_top-rev3"
design   = "designs/jpm_top_rev3.json"
patience = 4

# The patched RTL resynthesized, so that equiv and rtl prove the wired
# spare cells against release 1.2's RTL
[files]
synth = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/rev3/1_2_yosys.v"
odb   = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/rev3/6_final.odb"
gds   = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/rev3/6_final.gds"

# ======================================================================
# Bank partition
# ======================================================================

# Release 1.2 keeps release 1.1's bank as it is: its abstract, timing,
# GDS and sign-off report
[[macro]]
name   = "jpm_bank"
lef    = "build/flow/jpm_bank/views/base/jpm_bank.lef"
gds    = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/rev2/6_final.gds"
lib    = { slow = "build/flow/jpm_bank/views/rev2/jpm_bank_slow.lib", typical = "build/flow/jpm_bank/views/rev2/jpm_bank_typ.lib", fast = "build/flow/jpm_bank/views/rev2/jpm_bank_fast.lib" }
report = "build/signoff/jpm_bank-rev2/report.json"

# ======================================================================
# Frozen layout
# ======================================================================

# Release 1.1's final database. The change is wired from its spare
# cells in the metal layers alone.
[frozen]
start  = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/rev2/6_final.odb"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "ports", "outline"]
reason = "release 1.2 is a metal-only ECO with release 1.1's spare cells on its routed top"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
