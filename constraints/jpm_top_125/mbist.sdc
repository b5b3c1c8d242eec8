# ----------------------------------------------------------------------
# mbist.sdc    top memory BIST mode, 125 MHz grade
# ----------------------------------------------------------------------

source constraints/jpm_top_125/clock_core.sdc
source constraints/jpm_top/clock_fabric.sdc

# Test controls
# Held functional here, because scan shift is timed in the shift mode.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/jpm_top/drivers.sdc
source constraints/common/derates.sdc
source constraints/jpm_top_125/crossings.sdc
source constraints/jpm_top/ports.sdc
