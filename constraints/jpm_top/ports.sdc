# ----------------------------------------------------------------------
# ports.sdc    top port budgets against the mean clock arrival
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_side   [at_mean_arrival $core_port_clock]
set fabric_side [at_mean_arrival $fabric_port_clock]

source constraints/jpm_top/lanes.sdc
source constraints/jpm_top/host_stream.sdc
source constraints/jpm_top/ahb.sdc
source constraints/jpm_top/resets.sdc
source constraints/jpm_top/test.sdc
