# ----------------------------------------------------------------------
# clock_test.sdc    bank scan shift clock on port clk
# ----------------------------------------------------------------------

create_clock -name test_clk -period 40.0 [get_ports clk]

# Setup uncertainty is not specified for shift and may not be zero, so
# the core clock's figure is used, since test_clk runs on the same tree.
set_clock_uncertainty -setup 0.26 [get_clocks test_clk]
set_clock_uncertainty -hold  0.05 [get_clocks test_clk]

set port_clock test_clk
