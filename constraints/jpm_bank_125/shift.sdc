# ----------------------------------------------------------------------
# shift.sdc    bank scan shift mode, 125 MHz grade
# ----------------------------------------------------------------------

source constraints/jpm_bank/clock_test.sdc

# Test controls
# Shift is the state in which test_clk reaches every flip-flop through
# the top's clock muxes and the chains are selected.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source constraints/jpm_bank/drivers.sdc
source constraints/common/derates.sdc
source constraints/jpm_bank_125/ports.sdc
