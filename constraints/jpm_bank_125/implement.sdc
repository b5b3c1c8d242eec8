# ----------------------------------------------------------------------
# implement.sdc    bank constraints for placement and repair, 125 MHz grade
# ----------------------------------------------------------------------

# Functional clocking with the scan enable left free, so that repair
# sees the scan paths (shift hold) and the BIST ports as well.
source constraints/jpm_bank_125/clock_core.sdc

# test_mode is a strap that only changes between modes. Left free it
# would be timed as data into every path it reaches.
set_case_analysis 0 [get_ports test_mode]

source constraints/jpm_bank/drivers.sdc
source constraints/common/derates.sdc
source constraints/jpm_bank_125/ports.sdc

# Scan enable
# Sign-off times scan_en in shift mode alone, against test_clk (40 ns),
# and func and mbist hold it at 0. Here it is timed against core_clk,
# where its 4 ns input budget left the clock gates' test inputs 1.9 ns
# short at 8.0 ns and took the repair's effort from the functional
# paths. Setup is allowed four core periods, about the shift period, as
# at the top; hold stays at the same edge.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold  -from [get_ports scan_en]
