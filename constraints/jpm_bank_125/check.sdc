# ----------------------------------------------------------------------
# check.sdc    bank scoreboard check budgets, 125 MHz grade
# ----------------------------------------------------------------------

# Next slot's request and address to pin
set_output_delay {*}$outside -max 4.500 [get_ports {sb_req sb_addr[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {sb_req sb_addr[*]}]

# Hold to the SRAM enables
set_input_delay  {*}$outside -max 4.600 [get_ports sb_hold]
set_input_delay  {*}$outside -min 0.000 [get_ports sb_hold]
