# ----------------------------------------------------------------------
# config.mk    ORFS settings of the top level
# ----------------------------------------------------------------------

export DESIGN_NAME     = jpm_top
export DESIGN_NICKNAME = jpm_top

# The bank's SRAM is listed too: its wrapper is among the RTL sources
# that synthesis reads, though the bank itself is a hardened block here
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

include $(JPM_ROOT)/flow/lib/common.mk

# ======================================================================
# Bank abstract
# ======================================================================

# Written from the bank's database, one corner a session (bank_views)
BANK_VIEWS ?= $(JPM_BUILD)/jpm_bank/views/$(FLOW_VARIANT)

export ADDITIONAL_LEFS      += $(BANK_VIEWS)/jpm_bank.lef
export ADDITIONAL_GDS       += $(wildcard $(BANK_VIEWS)/jpm_bank.gds)
export ADDITIONAL_SLOW_LIBS += $(BANK_VIEWS)/jpm_bank_slow.lib
export ADDITIONAL_FAST_LIBS += $(BANK_VIEWS)/jpm_bank_fast.lib
export ADDITIONAL_TYP_LIBS  += $(BANK_VIEWS)/jpm_bank_typ.lib
export SYNTH_BLACKBOXES      = jpm_bank

# ======================================================================
# Synthesis
# ======================================================================

export VERILOG_FILES ?= $(sort $(wildcard $(JPM_RTL)/*.sv))
export SDC_FILE       = $(JPM_CONSTRAINTS)/implement.sdc

# ======================================================================
# Floorplan
# ======================================================================

# Core from the bank's outline, read from its abstract: two banks and
# the 800 um column across, two banks and the channel high, the channel
# set by whole rows. Origins
# sit on the site, row and track grids, so the banks' pins land on the
# top's tracks. The margins carry the supply ring.
BANK_SIZE   := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(BANK_VIEWS)/jpm_bank.lef 2>/dev/null)
BANK_WIDTH  := $(word 1,$(BANK_SIZE))
BANK_HEIGHT := $(word 2,$(BANK_SIZE))
MARGIN_X     = 23.52
MARGIN_Y     = 22.68
COLUMN       = 800.16
CHANNEL      = 26.46
CORE_WIDTH  := $(shell echo "2 * $(BANK_WIDTH) + $(COLUMN)" | bc)
CORE_HEIGHT := $(shell echo "2 * $(BANK_HEIGHT) + $(CHANNEL)" | bc)

export CORE_AREA := $(MARGIN_X) $(MARGIN_Y) $(shell echo "$(MARGIN_X) + $(CORE_WIDTH)" | bc) $(shell echo "$(MARGIN_Y) + $(CORE_HEIGHT)" | bc)
export DIE_AREA  := 0 0 $(shell echo "2 * $(MARGIN_X) + $(CORE_WIDTH)" | bc) $(shell echo "2 * $(MARGIN_Y) + $(CORE_HEIGHT)" | bc)

export POST_FLOORPLAN_TCL    = $(JPM_ROOT)/flow/jpm_top/floorplan.tcl
export MACRO_PLACEMENT_TCL   = $(JPM_ROOT)/flow/jpm_top/macros.tcl
export PDN_TCL               = $(JPM_ROOT)/flow/jpm_top/pdn.tcl
export POST_PDN_TCL          = $(JPM_ROOT)/flow/jpm_top/supply.tcl
export POST_GLOBAL_PLACE_TCL = $(JPM_ROOT)/flow/jpm_top/chains.tcl
export POST_DETAIL_PLACE_TCL = $(JPM_ROOT)/flow/lib/repair_place.tcl

# ======================================================================
# Placement
# ======================================================================

export PLACE_DENSITY = 0.55

# ======================================================================
# Clock tree
# ======================================================================

# Delay of the test clock into the fabric mux (post_cts.tcl). The fabric
# tree was 2.4 ns ahead of the core tree at slow and 1.3 ns at fast in
# shift (run 09c); the delay cell takes about 0.6 and 0.27 ns. Four
# cells put the fabric registers 0.67 ns after the mean arrival at slow
# (run 10), and the stream inputs then missed hold by 0.2 ns.
export TEST_CLOCK_DELAY_PIN   = u_clock_ctrl.u_fabric_mux.u_cell/A1
export TEST_CLOCK_DELAY_CELL  = sg13g2_dlygate4sd3_1
export TEST_CLOCK_DELAY_CELLS = 3

# Registers more than 500 um from their tree buffer get a chain of
# repeaters, and so do far tree buffers on nets that also clock
# registers (clock_sinks.tcl)
export CLOCK_SINK_DISTANCE = 500

# SRAM clock gates taken from the core and fabric trunks ahead of the
# registers (post_cts.tcl). The tree builder balances each gate against
# the registers through a chain of delay buffers, so a read clock
# reached its SRAM with the drain's registers, and with the SRAM's 6.98
# ns clock to output at slow the read data missed setup into the drain
# by 0.011 ns after three ECO rounds (run 12). Each read gate joins the
# trunk twelve buffers up, about 1 ns ahead of the drain. The write
# gates climb so that the ingest's and the BIST's write data reach the
# SRAM after its clock with hold to spare.
export EARLY_CLOCK_GATES = u_clock_ctrl.g_buffer_core[0].u_read_gate.u_cell=12 \
                           u_clock_ctrl.g_buffer_core[1].u_read_gate.u_cell=12 \
                           u_clock_ctrl.g_buffer_core[0].u_bist_read_gate.u_cell=12 \
                           u_clock_ctrl.g_buffer_core[1].u_bist_read_gate.u_cell=12 \
                           u_clock_ctrl.g_buffer_core[0].u_bist_write_gate.u_cell=6 \
                           u_clock_ctrl.g_buffer_core[1].u_bist_write_gate.u_cell=6 \
                           u_clock_ctrl.g_buffer_fabric[0].u_write_gate.u_cell=3 \
                           u_clock_ctrl.g_buffer_fabric[1].u_write_gate.u_cell=3
export EARLY_GATE_LEVELS = 0

# At 8.0 ns buffer 0's read data missed setup into the drain by 0.34 ns
# with ideal clocks at placement (run 21), so the read gates join the
# trunk five buffers higher, about 0.4 ns earlier. Buffer 1's read gate
# sits nearer its chain buffer, and at seventeen levels its B_CLK came
# 1.76 ns ahead of the drain, against 1.40 ns for buffer 0 (run 23), so
# it climbs three levels less.
ifeq ($(GRADE),125)
export EARLY_CLOCK_GATES = u_clock_ctrl.g_buffer_core[0].u_read_gate.u_cell=17 \
                           u_clock_ctrl.g_buffer_core[1].u_read_gate.u_cell=14 \
                           u_clock_ctrl.g_buffer_core[0].u_bist_read_gate.u_cell=17 \
                           u_clock_ctrl.g_buffer_core[1].u_bist_read_gate.u_cell=17 \
                           u_clock_ctrl.g_buffer_core[0].u_bist_write_gate.u_cell=6 \
                           u_clock_ctrl.g_buffer_core[1].u_bist_write_gate.u_cell=6 \
                           u_clock_ctrl.g_buffer_fabric[0].u_write_gate.u_cell=3 \
                           u_clock_ctrl.g_buffer_fabric[1].u_write_gate.u_cell=3
endif

# The tree builder gave the register file's gated clock a buffer with 16
# loads, against the fanout limit of 8 (clock_fanout.tcl)
export CLOCK_FANOUT_SPLIT = 1

# At 8.0 ns the top's core registers spread 1.12 ns at CTS (run 23):
# the gated branches ended 0.45 ns apart, the mbist branch spread 0.53
# ns inside, and far-sink chains made ten registers up to 0.7 ns late.
# Far registers go to a leaf of their own branch within 200 um, or else
# to a chain that starts higher up (clock_sinks.tcl), and each branch of
# core_clk is balanced to the banks' registers (clock_balance.tcl).
ifeq ($(GRADE),125)
export CLOCK_SINK_LEAF_DISTANCE = 200
export CLOCK_BALANCE            = core_clk
endif

# ======================================================================
# Global route
# ======================================================================

# Test access nets across the west channel, left out of repair after
# global route (pre_grt.tcl)
export GRT_DONT_TOUCH_NETS = test_clk test_mode scan_en scan_in* scan_out*

# ======================================================================
# Detailed route
# ======================================================================

# Each round of antenna repair after detailed route runs the router's
# first passes again, about 20 minutes here; two rounds are allowed.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
