# ----------------------------------------------------------------------
# write_port.sdc    bank write port budgets, 125 MHz grade
# ----------------------------------------------------------------------

# Broadcast record from the drain
set_input_delay  {*}$outside -max 4.500 [get_ports {wb_data[*] wb_addr[*] wb_valid}]
set_input_delay  {*}$outside -min 0.000 [get_ports {wb_data[*] wb_addr[*] wb_valid}]

# Write report to the scoreboard
set_output_delay {*}$outside -max 6.740 [get_ports wb_done]
set_output_delay {*}$outside -min 0.000 [get_ports wb_done]
