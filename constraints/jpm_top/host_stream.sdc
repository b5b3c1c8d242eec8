# ----------------------------------------------------------------------
# host_stream.sdc    AXI4-Stream budgets, south edge
# ----------------------------------------------------------------------

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast s_axis_tvalid}]
set stream_outputs [get_ports s_axis_tready]

set_input_delay  {*}$fabric_side -max 11.0 $stream_inputs
set_input_delay  {*}$fabric_side -min  0.0 $stream_inputs
set_output_delay {*}$fabric_side -max 11.0 $stream_outputs
set_output_delay {*}$fabric_side -min  0.0 $stream_outputs
