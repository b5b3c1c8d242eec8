# ----------------------------------------------------------------------
# jpm_bank.toml    bank partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/jpm_bank.limits.toml"
design  = "designs/jpm_bank.json"

[files]
synth = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/base/1_2_yosys.v"
odb   = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/base/6_final.odb"
gds   = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/base/6_final.gds"

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "muxed scan flops are swapped in and stitched by the flow after synthesis"
