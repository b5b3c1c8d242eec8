# ----------------------------------------------------------------------
# clock_fabric.sdc    fabric clock on port fabric_clk
# ----------------------------------------------------------------------

create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fabric_clk]

set fabric_port_clock fabric_clk
