# ----------------------------------------------------------------------
# jpm_top.toml    top-level sign-off configuration
# ----------------------------------------------------------------------

include  = "signoff/jpm_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/base/1_2_yosys.v"
odb   = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/base/6_final.odb"
gds   = "build/flow/jpm_top/results/ihp-sg13g2/jpm_top/base/6_final.gds"

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/jpm_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jpm_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/jpm_top/mbist.sdc"]
