# ----------------------------------------------------------------------
# mbist.sdc    bank memory BIST mode, 125 MHz grade
# ----------------------------------------------------------------------

source constraints/jpm_bank_125/clock_core.sdc

# Test controls
# Held functional here, because scan shift is timed in the shift mode.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/jpm_bank/drivers.sdc
source constraints/common/derates.sdc
source constraints/jpm_bank_125/ports.sdc
