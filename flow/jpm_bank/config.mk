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

export POST_GLOBAL_PLACE_TCL = $(JPM_ROOT)/flow/jpm_bank/chains.tcl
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
export EARLY_CLOCK_PORTS = sb_req sb_addr* wb_done
