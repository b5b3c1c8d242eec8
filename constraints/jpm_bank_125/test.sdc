# ----------------------------------------------------------------------
# test.sdc    bank scan port budgets, 125 MHz grade
# ----------------------------------------------------------------------

# Controls and chain inputs from the top
set_input_delay  {*}$outside -max 4.000 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0.000 [get_ports {test_mode scan_en scan_in[*]}]

# Chain outputs
set_output_delay {*}$outside -max 6.740 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {scan_out[*]}]
