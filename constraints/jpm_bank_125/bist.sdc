# ----------------------------------------------------------------------
# bist.sdc    bank memory BIST budgets, 125 MHz grade
# ----------------------------------------------------------------------

set_input_delay  {*}$outside -max 3.000 [get_ports bist_start]
set_input_delay  {*}$outside -min 0.000 [get_ports bist_start]

set_output_delay {*}$outside -max 6.740 [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {bist_done bist_fail[*]}]
