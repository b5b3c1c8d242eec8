# ----------------------------------------------------------------------
# jpm_top_125.toml    top-level sign-off configuration, 125 MHz grade
# ----------------------------------------------------------------------

include  = ["signoff/jpm_top_125.limits.toml", "signoff/jpm_top.common.toml"]
design   = "designs/jpm_top_125.json"
patience = 4

# The bank's gate model. CI, which builds no final bank, names the
# bank's synthesized netlist with -D bank_model=...
[vars]
bank_model = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/grade125_eco/6_final.v"

[files]
synth = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/grade125/1_2_yosys.v"
odb   = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/grade125_eco/6_final.odb"
gds   = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/grade125_eco/6_final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/jpm_top_125/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jpm_top_125/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/jpm_top_125/mbist.sdc"]

# ======================================================================
# Clock-domain crossings
# ======================================================================

# The grade's netlist keeps the write pointer's top bit and the release
# count's top bit, into which synthesis merged their Gray bits
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.write_gray", "u_cdc.read_gray", "u_cdc.write_pointer[3]", "u_scoreboard.release_gray",
          "u_scoreboard.release_count[7]"]
reason = "Gray-coded write and read pointers of the command FIFO and the scoreboard's release count, one bit a step (the top bits of the write pointer and of the release count are merged with their Gray bits)"

# ======================================================================
# Bank partition
# ======================================================================

# The speed grade's bank, hardened once and placed four times. The top
# is laid out with the abstract of the bank's routed database, and its
# ECO and sign-off take the timing and the GDS of the bank's ECO. The
# top's gate simulation takes the bank's final netlist. With the bank's
# RTL in its place, the power-on event reached the top's cells but not
# the bank's registers, whose local reset is low from time zero without
# an edge when its release stage starts at 0, and a BIST register behind
# its closed clock gate kept a start value of 1 (run 25).
[[macro]]
name   = "jpm_bank"
model  = ["$bank_model"]
lef    = "build/flow/jpm_bank/views/grade125/jpm_bank.lef"
gds    = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/grade125_eco/6_final.gds"
lib    = { slow = "build/flow/jpm_bank/views/grade125_eco/jpm_bank_slow.lib", typical = "build/flow/jpm_bank/views/grade125_eco/jpm_bank_typ.lib", fast = "build/flow/jpm_bank/views/grade125_eco/jpm_bank_fast.lib" }
report = "build/signoff/jpm_bank_125/report.json"
