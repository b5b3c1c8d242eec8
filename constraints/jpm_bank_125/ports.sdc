# ----------------------------------------------------------------------
# ports.sdc    bank port budgets against the mean clock arrival, 125 MHz grade
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

source constraints/jpm_bank_125/lane.sdc
source constraints/jpm_bank_125/write_port.sdc
source constraints/jpm_bank_125/check.sdc
source constraints/jpm_bank_125/control.sdc
source constraints/jpm_bank_125/bist.sdc
source constraints/jpm_bank_125/test.sdc
