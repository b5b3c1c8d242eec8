# ----------------------------------------------------------------------
# jpm_top.toml    top-level sign-off configuration
# ----------------------------------------------------------------------

include  = ["signoff/jpm_top.limits.toml", "signoff/jpm_top.common.toml", "signoff/jpm_top.grade115.toml"]
design   = "design.json"
patience = 4

# The final database is the ECO's; -D variant= reads an earlier round
[vars]
variant = "eco"

[files]
synth = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/base/1_2_yosys.v"
odb   = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/$variant/6_final.odb"
gds   = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/$variant/6_final.gds"

# ======================================================================
# Bank partition
# ======================================================================

# Bank partition, hardened once and placed four times. The top is laid
# out with the abstract of the bank's routed database, and its ECO and
# sign-off take the timing and the GDS of the bank's ECO. The two
# abstracts differ only in the west end of the obstructions (0.64 um
# against 2.255 um from the bank's edge), which the merged GDS's DRC
# covers.
[[macro]]
name = "jpm_bank"
lef  = "build/flow/jpm_bank/views/base/jpm_bank.lef"
gds  = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/eco/6_final.gds"
lib  = { slow = "build/flow/jpm_bank/views/eco/jpm_bank_slow.lib", typical = "build/flow/jpm_bank/views/eco/jpm_bank_typ.lib", fast = "build/flow/jpm_bank/views/eco/jpm_bank_fast.lib" }
