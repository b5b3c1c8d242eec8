# ----------------------------------------------------------------------
# lane.sdc    bank lane port budgets, 125 MHz grade
# ----------------------------------------------------------------------

# Particle out of the lane register
set_output_delay {*}$outside -max 6.740 [get_ports {fa_data[*] fa_valid}]
set_output_delay {*}$outside -min 0.000 [get_ports {fa_data[*] fa_valid}]

# Ready from the north edge
set_input_delay  {*}$outside -max 5.000 [get_ports fa_ready]
set_input_delay  {*}$outside -min 0.000 [get_ports fa_ready]
