# ----------------------------------------------------------------------
# lanes.sdc    force-array lane budgets, north edge
# ----------------------------------------------------------------------

set lane_outputs [get_ports {fa*_data[*] fa*_valid}]
set lane_inputs  [get_ports {fa*_ready}]

set_output_delay {*}$core_side -max 3.5 $lane_outputs
set_output_delay {*}$core_side -min 0.0 $lane_outputs
set_input_delay  {*}$core_side -max 3.5 $lane_inputs
set_input_delay  {*}$core_side -min 0.0 $lane_inputs
