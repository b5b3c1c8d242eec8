# ----------------------------------------------------------------------
# crossings.sdc core and fabric clock domain crossings, 125 MHz grade
# ----------------------------------------------------------------------

# Core and fabric clocks are asynchronous, and every path between them
# ends on a synchronizer or on data held stable behind one. The bound
# of 6 ns stays below the 8 ns core period less the top's core clock
# skew, so a Gray-coded pointer never has two bits in flight at a
# sampling edge.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Hold between asynchronous clocks has no fixed edge to check against,
# and the synchronizers tolerate any arrival.
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The bus reset is synchronous to fabric_clk but also enters the core
# side's reset synchronizer, where it is asynchronous. That path gets
# the crossings' bound on top of the reset's own 10 ns input budget.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_clocks core_clk]
