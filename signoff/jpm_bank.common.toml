# ----------------------------------------------------------------------
# jpm_bank.common.toml    bank sign-off settings of every release
# ----------------------------------------------------------------------

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's buffers, only for the bench, which runs the bank in the top
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "muxed scan flops are swapped in and stitched by the flow after synthesis"

# ======================================================================
# Power
# ======================================================================

# The workload run's peak window: all four banks sweeping while one
# buffer drains and the other fills. IR drop is judged at this power.
[power]
from_ns = "peak_start_ns"
to_ns   = "peak_end_ns"
