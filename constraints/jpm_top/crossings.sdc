# ----------------------------------------------------------------------
# crossings.sdc    core and fabric clock domain crossings
# ----------------------------------------------------------------------

# Core and fabric clocks are asynchronous, and every path between them
# ends on a synchronizer or on a word held stable behind one. The bound
# of 6 ns is the core period of 8.695 ns less the launch and capture
# skew among the top's registers and the synchronizer's setup, with
# margin (Dalkeith-JPM timing constraints, section 6.1). Within it no
# Gray count that steps on the core clock has two bits in flight at a
# sampling edge, and every held word settles before it is taken.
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

# Buffer port A read data in BIST
# Port A is read only by BIST, on the core BIST clock, while the fabric
# clock gate stays closed. The macro's timing model launches A_DOUT from
# A_CLK alone, with 6.9 ns of clock to output at slow, so the read is
# bounded below the core period, as the core-clocked read that it is,
# and not by the crossings' 6 ns. It carries no count and no held word.
# The bound starts at the macros' A_CLK pins, and an empty list stops
# the run, since the bound would otherwise cover every crossing into
# the core clock.
if {![llength [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] -filter "lib_pin_name == A_CLK"]]} {
  error "crossings.sdc: no clock pin of buffer port A"
}
set_max_delay 8.0 -ignore_clock_latency -from [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] -filter "lib_pin_name == A_CLK"] -to [get_clocks core_clk]

# Scan chain ends in func and mbist
# scan_out is used only in shift, where test_clk drives both roots. In
# the functional modes a chain that ends on a fabric register reaches
# it as a crossing into the core clock's 5 ns output budget, which the
# 6 ns bound would leave 1 ns. Those ends carry no count and no held
# word, and keep 8 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_ports {scan_out[*]}]
