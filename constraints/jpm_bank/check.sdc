# ----------------------------------------------------------------------
# check.sdc    bank scoreboard check budgets
# ----------------------------------------------------------------------

# Address register to pin
set_output_delay {*}$outside -max 7.835 [get_ports {sb_req sb_addr[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {sb_req sb_addr[*]}]

# Hold to the SRAM enables
set_input_delay  {*}$outside -max 6.665 [get_ports sb_hold]
set_input_delay  {*}$outside -min 0.000 [get_ports sb_hold]
