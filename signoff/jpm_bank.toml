# ----------------------------------------------------------------------
# jpm_bank.toml    bank partition sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/jpm_bank.limits.toml", "signoff/jpm_bank.common.toml", "signoff/jpm_bank.grade115.toml"]
design  = "designs/jpm_bank.json"

[files]
synth = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/base/1_2_yosys.v"
odb   = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/eco/6_final.odb"
gds   = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/eco/6_final.gds"
