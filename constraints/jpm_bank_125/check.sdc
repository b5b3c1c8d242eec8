# ----------------------------------------------------------------------
# check.sdc    bank scoreboard check budgets, 125 MHz grade
# ----------------------------------------------------------------------

# Address register to pin
set_output_delay {*}$outside -max 7.140 [get_ports {sb_req sb_addr[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {sb_req sb_addr[*]}]

# Hold to the SRAM enables
set_input_delay  {*}$outside -max 5.970 [get_ports sb_hold]
set_input_delay  {*}$outside -min 0.000 [get_ports sb_hold]
