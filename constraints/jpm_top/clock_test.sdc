# ----------------------------------------------------------------------
# clock_test.sdc    scan shift clock on port test_clk
# ----------------------------------------------------------------------

create_clock -name test_clk -period 40.0 [get_ports test_clk]

# Setup uncertainty is not specified for shift and may not be zero, so
# the fabric clock's larger figure is used for both trees it drives.
set_clock_uncertainty -setup 0.60 [get_clocks test_clk]
set_clock_uncertainty -hold  0.05 [get_clocks test_clk]

set core_port_clock   test_clk
set fabric_port_clock test_clk
