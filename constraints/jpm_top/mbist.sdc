# ----------------------------------------------------------------------
# mbist.sdc    top memory BIST mode
# ----------------------------------------------------------------------

source constraints/jpm_top/clock_core.sdc
source constraints/jpm_top/clock_fabric.sdc

# Test controls
# Held functional here, because scan shift is timed in the shift mode.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/jpm_top/drivers.sdc
source constraints/common/derates.sdc
source constraints/jpm_top/crossings.sdc
source constraints/jpm_top/ports.sdc
