# ----------------------------------------------------------------------
# jpm_top.grade115.toml    top-level modes of the 115 MHz releases
# ----------------------------------------------------------------------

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
