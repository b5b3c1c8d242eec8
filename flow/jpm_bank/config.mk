# ----------------------------------------------------------------------
# config.mk    ORFS settings of the bank partition
# ----------------------------------------------------------------------

export DESIGN_NAME     = jpm_bank
export DESIGN_NICKNAME = jpm_bank

SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist

include $(JPM_ROOT)/flow/lib/common.mk

# ======================================================================
# Synthesis
# ======================================================================

export VERILOG_FILES ?= $(sort $(wildcard $(JPM_ROOT)/rtl/*.sv))
export SDC_FILE       = $(JPM_ROOT)/constraints/jpm_bank/implement.sdc

# ======================================================================
# Floorplan
# ======================================================================

# Core 1,286.40 x 967.68 um (2,680 sites by 256 rows) for 53% of the
# core less the SRAMs at the placed cell area, in the proportion that
# gives the top its 1.7:1 outline, framed by ten sites and one row for
# the pins and the grid's ends.
export DIE_AREA  = 0 0 1296.00 975.24
export CORE_AREA = 4.80 3.78 1291.20 971.46

export POST_FLOORPLAN_TCL  = $(JPM_ROOT)/flow/jpm_bank/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(JPM_ROOT)/flow/jpm_bank/macros.tcl
export PDN_TCL             = $(JPM_ROOT)/flow/jpm_bank/pdn.tcl

export POST_GLOBAL_PLACE_TCL = $(JPM_ROOT)/flow/jpm_bank/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(JPM_ROOT)/flow/lib/repair_place.tcl

# ======================================================================
# Placement
# ======================================================================

export PLACE_DENSITY = 0.60

# ======================================================================
# Clock tree
# ======================================================================

# Registers of the scoreboard request and the write report, clocked
# early on their branch (post_cts.tcl)
export EARLY_CLOCK_PORTS  = sb_req sb_addr* wb_done
export EARLY_CLOCK_LEVELS = 5

# Clock gates of the SRAMs' functional and BIST clocks, moved up their
# branch (post_cts.tcl)
export EARLY_CLOCK_GATES = u_ctrl.u_sram_gate.u_cell u_bist.u_macro_gate.u_cell
export EARLY_GATE_LEVELS = 5

# The SRAMs' address and data pins hold 0.85 ns at the slow corner.
# With the shared margin of 0.05 ns the routed bank missed hold there
# by up to 0.36 ns, so repair leaves more.
export HOLD_SLACK_MARGIN = 0.10

# ======================================================================
# Global route
# ======================================================================

# The channels' mouths carry every SRAM pin's wire into the logic
# column on Metal3 and Metal5 alone, so those two keep more of their
# tracks than the platform gives them.
export GRT_ADJUST_METAL3 = 0.10
export GRT_ADJUST_METAL5 = 0.0

# Global route ended with an overflow of 130 to 170 over some 100
# gcells of the channel mouths with the pins in thirds, and of about 720
# with the pins in the north band. Detailed route is left to clear them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 10 -allow_congestion -verbose

# With that overflow every incremental route after a repair ran the
# full round of extra iterations again (over 20 minutes each), so the
# stage's repairs are left out, and timing is repaired after the tree
# alone. Antenna repair on the global routes is left out for the same
# reason.
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_ANTENNA_REPAIR      = 0

# ======================================================================
# Detailed route
# ======================================================================

# The router did not converge on the channel mouths (16,170, 10,303 and
# 9,255 markers in its first three passes), so it ends after its sixth
# pass (iteration 5) and the markers that remain are listed as misses. Antenna
# repair after it would route the whole block again in each of its
# rounds, so it is left out too, and its misses are listed.
export DETAILED_ROUTE_END_ITERATION = 5
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
