# ----------------------------------------------------------------------
# clock_core.sdccore clock on port core_clk, 125 MHz grade
# ----------------------------------------------------------------------

create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

set core_port_clock core_clk
