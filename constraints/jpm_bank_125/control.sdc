# ----------------------------------------------------------------------
# control.sdc    bank sweep control and reset budgets, 125 MHz grade
# ----------------------------------------------------------------------

# Block time, step and start
set_input_delay  {*}$outside -max 3.000 [get_ports {ctl_time[*] ctl_step[*] ctl_start}]
set_input_delay  {*}$outside -min 0.000 [get_ports {ctl_time[*] ctl_step[*] ctl_start}]

# Status pulses
set_output_delay {*}$outside -max 6.740 [get_ports {ctl_busy ctl_due ctl_overdue}]
set_output_delay {*}$outside -min 0.000 [get_ports {ctl_busy ctl_due ctl_overdue}]

# Synchronized core reset
set_input_delay  {*}$outside -max 3.000 [get_ports rst_n]
set_input_delay  {*}$outside -min 0.000 [get_ports rst_n]
