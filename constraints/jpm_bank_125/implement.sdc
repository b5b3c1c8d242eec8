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
