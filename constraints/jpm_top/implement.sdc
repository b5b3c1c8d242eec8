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
source constraints/jpm_top/crossings.sdc
source constraints/jpm_top/ports.sdc
