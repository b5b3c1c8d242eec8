# ----------------------------------------------------------------------
# implement.sdc    top constraints for placement and repair
# ----------------------------------------------------------------------

# Functional clocking with the scan enable left free, so that repair
# sees the scan paths and the BIST ports as well.
source constraints/jpm_top/clock_core.sdc
source constraints/jpm_top/clock_fabric.sdc

# test_mode is a strap that only changes between modes. Left free it
# would be timed as core data into the fabric outputs it reaches.
set_case_analysis 0 [get_ports test_mode]

source constraints/jpm_top/drivers.sdc
source constraints/common/derates.sdc

# Crossings
# The layouts of releases 1.0 to 1.2 were placed, built and repaired
# with their core and fabric crossings bounded at 8 ns, and this mode
# keeps that repair target so that the flow rebuilds those layouts as
# they were released. It is no sign-off bound: func and mbist read the
# bounds of crossings.sdc, which the final databases meet (Dalkeith-JPM
# timing constraints, section 6.1).
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 18.0 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_clocks core_clk]
source constraints/jpm_top/ports.sdc

# Scan enable
# Sign-off times scan_en in shift mode alone, against test_clk (40 ns),
# and func and mbist hold it at 0. Here it is timed against core_clk,
# where its tree across the die failed by up to 1.5 ns and took the
# repair's effort from the functional paths. Setup is allowed four core
# periods, about the shift period; hold stays at the same edge, so the
# shift hold repair is unchanged.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold  -from [get_ports scan_en]

# The crossings' 8 ns bound would otherwise hold the fabric side's share
# of the tree, since scan_en's budget counts from core_clk
set_max_delay 34.78 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fabric_clk]

# Data slews
# Repair holds data slews to 0.5 ns. Without the bound the fanout
# buffers on the scoreboard's address trees stayed sg13g2_buf_1 after
# setup repair, with slews up to 1.3 ns, and the check path lost about
# 1.5 ns to them (placed top, run 12).
set_max_transition 0.5 [current_design]
