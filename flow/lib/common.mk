# ----------------------------------------------------------------------
# common.mk    ORFS settings shared by the bank and the top
# ----------------------------------------------------------------------

# ======================================================================
# Platform and machine
# ======================================================================

export PLATFORM      = ihp-sg13g2
export PLATFORM_HOME = $(JPM_BUILD)/platform
export NUM_CORES     = 8

# ======================================================================
# Speed grade
# ======================================================================

# GRADE=125 builds the 125 MHz grade from its own RTL and constraints.
# Its results belong in a flow variant of their own.
GRADE ?= 115

JPM_SUFFIX_115 =
JPM_SUFFIX_125 = _125
JPM_PERIOD_115 = 8695
JPM_PERIOD_125 = 8000

export JPM_RTL         = $(JPM_ROOT)/rtl$(JPM_SUFFIX_$(GRADE))
export JPM_CONSTRAINTS = $(JPM_ROOT)/constraints/$(DESIGN_NAME)$(JPM_SUFFIX_$(GRADE))

# ======================================================================
# Libraries
# ======================================================================

# SRAM views straight from the kit
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      += $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lef/$(macro).lef)
export ADDITIONAL_GDS       += $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  += $(foreach macro,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      += $(ADDITIONAL_SLOW_LIBS)

# Repair sees both corners, synthesis maps at the slow one
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ======================================================================
# Synthesis
# ======================================================================

# Units above 2,000 gate equivalents keep their names in the netlist.
# ABC_AREA selects ABC's script that maps for delay.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA                = 1
export REMOVE_ABC_BUFFERS      = 1
export ABC_CLOCK_PERIOD_IN_PS  = $(JPM_PERIOD_$(GRADE))

# ======================================================================
# Floorplan and placement
# ======================================================================

export PLACE_SITE             = CoreSite
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1
export DONT_BUFFER_PORTS      = 0

# ======================================================================
# Clock tree and repair
# ======================================================================

# Liberty's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100

# Left to itself the tree builder characterizes buf_16 alone and builds
# the whole tree of it. The smaller buffers gave the bank 2.5% less
# cell area and better hold at the SRAM pins, for less clock power.
export CTS_BUF_LIST           = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(JPM_ROOT)/flow/lib/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.0

# ======================================================================
# Routing
# ======================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Layer adjustments read again, then antenna repair with a ratio margin
# in place of the stock repair without one
export PRE_GLOBAL_ROUTE_TCL         = $(JPM_ROOT)/flow/lib/pre_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL        = $(JPM_ROOT)/flow/lib/post_grt.tcl
