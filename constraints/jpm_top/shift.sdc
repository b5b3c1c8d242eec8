# ----------------------------------------------------------------------
# shift.sdc    top scan shift mode
# ----------------------------------------------------------------------

source constraints/jpm_top/clock_test.sdc

# Test controls
# Shift is the state in which the clock muxes pass test_clk to both
# domains' roots and the chains are selected.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source constraints/jpm_top/drivers.sdc
source constraints/common/derates.sdc
source constraints/jpm_top/ports.sdc
