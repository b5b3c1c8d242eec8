# ----------------------------------------------------------------------
# jpm_top.common.toml    top-level sign-off settings of every release
# ----------------------------------------------------------------------

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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

# Register map bits that hold no field (interface specification, section
# 7.2). Bits 18, 19, 21, 23, 24, 26, 28, 29 and 31 are 0 in the ID value
# and lie above the widest other register (BIST_RESULT, bits 17:0), and
# no written register has a field above bit 11 (BLOCK_TIME).
[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]",
          "ahb_hrdata[26]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "read data bits that are 0 in ID and outside the fields of every other register, so they always read 0"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
          "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
          "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write data bits above BLOCK_TIME's bits 11:0, the highest field of any written register"

# ======================================================================
# Clock-domain crossings
# ======================================================================

# The core and fabric clocks are asynchronous, and every path between
# them is bounded below one core period, to 8 ns at 115 MHz and 6 ns at
# 125 MHz (timing constraints, section 6). The reset entries hold in func and mbist, where test_mode
# is 0 and the reset synchronizers are live. Shift is not searched.

# Fabric flush level and its acknowledgement
[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_ctrl.u_fabric_flush.stage3", "u_clock_ctrl.fabric_flush_entered"]
to     = ["u_clock_ctrl.u_fabric_flush_sync.stage1", "u_clock_ctrl.u_fabric_flush_ack_sync.stage1"]
reason = "the fabric flush level, a register output, into a two-flop synchronizer that sets the core side's flag, and that flag back into a two-flop synchronizer as the core side's acknowledgement"

# Resets and flushes
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n", "u_clock_ctrl.u_core_flush.stage3", "u_clock_ctrl.u_fabric_flush.stage3"]
to     = ["u_clock_ctrl.u_core_reset.*", "u_clock_ctrl.u_fabric_core_reset.*", "u_clock_ctrl.u_fabric_core_status.*",
          "u_clock_ctrl.u_core_flush_first.*", "u_clock_ctrl.u_core_flush.*", "u_clock_ctrl.u_fabric_flush.*",
          "u_clock_ctrl.u_fabric_core_flush.*", "u_clock_ctrl.u_fabric_flush_sync.*", "u_clock_ctrl.u_fabric_flush_ack_sync.*"]
modes  = ["func", "mbist"]
reason = "both raw resets, and each side's flush at the other side, reach only reset synchronizers of the receiving clock and the flush level and acknowledgement synchronizers"

# Flush handshake flags
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
to     = ["u_clock_ctrl.fabric_flush_entered", "u_clock_ctrl.core_reset_done"]
modes  = ["func", "mbist"]
reason = "a raw reset clears the flag, which is set only from a two-flop synchronizer that the same reset holds at its inactive value, so its input equals its reset value at release"

# Bus reset in its own domain
# Once an entry names fabric_rst_n for the core side, it counts as
# asynchronous at every register. These take it directly (design plan,
# section 6.4).
[[crossing]]
scheme = "other"
from   = ["fabric_rst_n"]
to     = ["u_regs.*", "u_ingest.framing", "u_ingest.stream_enable"]
modes  = ["func", "mbist"]
reason = "the AHB bus reset is released synchronously to fabric_clk and clears the slave, the register file and the ingest's framing and stream enable directly, with its release timed against its input delay"

# Buffer ownership toggles
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingest.handover_toggle", "u_drain.return_toggle"]
reason = "one toggle per buffer and direction, each flipped once per handover or return"

# Busy levels of sweep and BIST
[[crossing]]
scheme = "synchroniser"
from   = ["u_sweep.active", "u_mbist.active"]
reason = "level busy flags, whose fall qualifies the result words below"

# Scan outputs
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
reason = "the last register of a scan chain, and scan_out is used only with test_mode at 1, where test_clk drives both roots"

# Command FIFO words
[[crossing]]
scheme = "qualified"
from   = ["u_cdc.memory"]
reason = "FIFO entries written at the edge that moves the Gray write pointer and read only once that pointer has passed its synchronizer. An entry is not written again until the synchronized read pointer has passed it"

# Buffer record counts
[[crossing]]
scheme = "qualified"
from   = ["u_ingest.handed_count0", "u_ingest.handed_count1"]
reason = "each count is set one fabric cycle before its handover toggle and held until the buffer returns, and the drain uses it only while it owns that buffer"

# Sweep and BIST results
[[crossing]]
scheme = "qualified"
from   = ["u_sweep.cycle_count", "u_sweep.due_count", "u_sweep.overdue", "u_mbist.fail"]
reason = "set at the core edge where busy falls and held until the next start, which the fabric accepts only after taking them at the fall of the synchronized busy"

# Buffer port A read data in BIST
[[crossing]]
scheme = "static"
from   = ["u_buffer0.u_macro.A_DOUT", "u_buffer1.u_macro.A_DOUT"]
to     = ["u_mbist.buffer0_word", "u_mbist.buffer1_word"]
reason = "port A is read only by BIST, on the core BIST clock. The fabric clock gate stays closed while BIST is busy, and the compare registers load only in BIST"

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
