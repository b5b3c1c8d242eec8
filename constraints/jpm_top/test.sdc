# ----------------------------------------------------------------------
# test.sdc    scan access budgets, west edge
# ----------------------------------------------------------------------

set test_inputs  [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_side -max 2.0 $test_inputs
set_input_delay  {*}$core_side -min 0.0 $test_inputs
set_output_delay {*}$core_side -max 5.0 $test_outputs
set_output_delay {*}$core_side -min 0.0 $test_outputs
