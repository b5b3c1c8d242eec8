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

export VERILOG_FILES ?= $(sort $(wildcard $(JPM_RTL)/*.sv))
export SDC_FILE       = $(JPM_CONSTRAINTS)/implement.sdc

# ======================================================================
# Floorplan
# ======================================================================

# Core 1,342.08 x 967.68 um (2,796 sites by 256 rows): 53% of the core
# less the SRAMs at the cell area of the first routed bank (run 08),
# 368,900 um2 with the tree and repair buffers. The height follows the
# SRAM column and its two channels. A frame of ten sites and one row
# holds the pins and the grid's ends.
export DIE_AREA  = 0 0 1351.68 975.24
export CORE_AREA = 4.80 3.78 1346.88 971.46

export POST_FLOORPLAN_TCL  = $(JPM_ROOT)/flow/jpm_bank/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(JPM_ROOT)/flow/jpm_bank/macros.tcl
export PDN_TCL             = $(JPM_ROOT)/flow/jpm_bank/pdn.tcl

export POST_GLOBAL_PLACE_TCL = $(JPM_ROOT)/flow/jpm_bank/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(JPM_ROOT)/flow/lib/repair_place.tcl

# ======================================================================
# Placement
# ======================================================================

export PLACE_DENSITY = 0.60

# Room for spare groups in the logic column's north-east and south-east
# corners (x0 y0 x1 y1 in um, 104 sites by five rows), held by placement
# blockages until the ECO's spare round (spare_cells.tcl)
ifeq ($(GRADE),125)
export SPARE_RESERVE = 1240.32 929.88 1290.24 948.78  1240.32 22.68 1290.24 41.58
endif

# ======================================================================
# Clock tree
# ======================================================================

# Registers of the scoreboard request and the write report, clocked
# early on their branch (post_cts.tcl). Five levels put sb_addr 0.80 ns
# ahead of the mean in run 08, and two levels 0.48 ns, which made hold
# repair put a 0.78 ns delay cell on the path to the pin. About 0.2 ns
# is needed.
export EARLY_CLOCK_PORTS  = sb_req sb_addr* wb_done
export EARLY_CLOCK_LEVELS = 1

# In the 125 MHz grade the check's pins carry the next slot, formed by
# logic from many registers with 2.5 ns of the cycle, so only the write
# report is clocked early.
ifeq ($(GRADE),125)
export EARLY_CLOCK_PORTS = wb_done
endif

# Clock gates of the SRAMs' functional and BIST clocks, moved beside
# their root buffers (post_cts.tcl). With the gate there the SRAM clock
# came 0.79 ns before the mean after a climb of five levels, and the
# scoreboard hold missed the SRAM enables' setup by 0.41 ns, so the
# gates no longer climb.
export EARLY_CLOCK_GATES = u_ctrl.u_sram_gate.u_cell u_bist.u_macro_gate.u_cell
export EARLY_GATE_LEVELS = 0

# The 125 MHz grade plans the SRAM clock 0.2 ns ahead of the registers'
# mean, for the read data. With the gate at its root buffer the routed
# bank clocked the SRAMs 0.04 ns after the mean (run 24b), so the
# functional gate climbs one buffer.
ifeq ($(GRADE),125)
export EARLY_CLOCK_GATES = u_ctrl.u_sram_gate.u_cell=1 u_bist.u_macro_gate.u_cell
endif

# In the 125 MHz grade the write data registers in the SRAM channels
# hung on leaves up to 500 um from their drivers, and the ECO's clock
# repeaters then clocked eight of them 0.76 ns after the port
# registers' mean (run 24b). Far registers and far leaf buffers move to
# a leaf of their own branch, or to a chain that starts higher up,
# before timing repair (clock_sinks.tcl), so that the ECO finds none.
ifeq ($(GRADE),125)
export CLOCK_SINK_DISTANCE      = 400
export CLOCK_SINK_LEAF_DISTANCE = 200
endif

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

# With the channels held to the SRAM wrappers and the write data
# registers, on the wider core, global route ends without overflow
# (run 10), so the stage's repairs and the antenna repair on the global
# routes run as on the top, and an overflow stops the stage.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose

# ======================================================================
# Detailed route
# ======================================================================

# Each round of antenna repair after detailed route runs the router's
# first passes again; two rounds are allowed.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
