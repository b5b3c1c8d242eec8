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

# Bank partition, hardened once and placed four times
[[macro]]
name = "jpm_bank"
lef  = "build/flow/jpm_bank/views/base/jpm_bank.lef"
gds  = "build/flow/jpm_bank/results/ihp-sg13g2/jpm_bank/base/6_final.gds"
lib  = { slow = "build/flow/jpm_bank/views/base/jpm_bank_slow.lib", typical = "build/flow/jpm_bank/views/base/jpm_bank_typ.lib", fast = "build/flow/jpm_bank/views/base/jpm_bank_fast.lib" }

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "muxed scan flops are swapped in and stitched by the flow after synthesis"

# Where a chain passes from the fabric domain to the core domain
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches, open while test_clk is low, between the clock domains of one chain"

# Every register access is a 32-bit word (interface specification,
# section 7.1): the byte lanes and the transfer size are ignored, and a
# transfer is taken when htrans[1] is 1, for NONSEQ and SEQ alike.
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "word registers: byte address, size and the SEQ bit are ignored by the specification"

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

# ======================================================================
# Port budgets
# ======================================================================

# Drivers and loads of every port; the budgets of the lanes, the host
# stream and the bus are the specification's, in the locked limits.
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# Test access on the west edge, in every mode
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 2.0]
output_ns = [0.0, 5.0]

# In scan shift the functional ports keep their functional budgets
# against the test clock
[[timing.port]]
name      = "fa*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ======================================================================
# Power
# ======================================================================

# The workload run's peak window: all four banks sweeping while one
# buffer drains and the other fills. IR drop is judged at this power.
[power]
from_ns = "peak_start_ns"
to_ns   = "peak_end_ns"
