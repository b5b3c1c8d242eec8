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

# Room for spare groups (x0 y0 x1 y1 in um, 104 sites by five rows),
# held by placement blockages until the ECO's spare round
# (spare_cells.tcl). The spare round keeps clear every row that holds a
# path within 0.05 ns of zero, and in the north of the logic column,
# beside the lane's pins, such rows run from y 790 um to the edge, so
# that no group found room there after routing: with the two corner
# boxes alone a tile 237.6 um from a group was left (run 25a). Six boxes
# (the two corners, three along row 236 and one at channel B's east
# end) reached 161.1 um, with 9 tiles over on the inner edge between
# y 830 and 870 um (run 25b). The east box, one box width in from the
# pins, holds that stretch: on the pins' column itself it pushed the
# lane's output registers north, and global route overflowed beside
# them (run 26, first try). The north-west box holds the column's
# north-west corner, which a group reached at 149.6 um only.
ifeq ($(GRADE),125)
export SPARE_RESERVE = 1240.32 929.88 1290.24 948.78  1240.32 22.68 1290.24 41.58 \
                       924.96 895.86 974.88 914.76  1050.24 895.86 1100.16 914.76  1154.88 895.86 1204.80 914.76 \
                       699.84 733.32 749.76 752.22  1240.32 835.38 1290.24 854.28  815.04 929.88 864.96 948.78
endif

# The bank's chains end on the registers nearest their scan_out pins
# (chains.tcl). The two pins stand at y 794 um, and chain 0, which took
# the south half, ended on its northernmost register, 265 um away; with
# the spare boxes it missed the pin's 6.74 ns budget by 0.073 ns (run
# 25b).
ifeq ($(GRADE),125)
export SCAN_ENDS_AT_PINS = 1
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

# The ECO's clock repeaters go only on nets that clock registers
# (clock_repeaters.tcl). Repeaters on six nets between tree buffers made
# the bank's insertion 2.514 ns in run 25a, against the 2.184 ns of the
# views that the top's tree was balanced to; with this setting run 25b
# gave 2.088 ns.
ifeq ($(GRADE),125)
export CLOCK_REPEATER_REGISTERS = 1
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
