# ----------------------------------------------------------------------
# ahb.sdc    AHB-Lite slave budgets, south edge
# ----------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_input_delay  {*}$fabric_side -max 10.0 $ahb_inputs
set_input_delay  {*}$fabric_side -min  0.0 $ahb_inputs
set_output_delay {*}$fabric_side -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_side -min  0.0 $ahb_outputs
