# ----------------------------------------------------------------------
# ports.sdc    bank port budgets against the mean clock arrival
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

source constraints/jpm_bank/lane.sdc
source constraints/jpm_bank/write_port.sdc
source constraints/jpm_bank/check.sdc
source constraints/jpm_bank/control.sdc
source constraints/jpm_bank/bist.sdc
source constraints/jpm_bank/test.sdc
