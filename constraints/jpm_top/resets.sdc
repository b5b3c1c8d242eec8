# ----------------------------------------------------------------------
# resets.sdc    core and fabric reset inputs
# ----------------------------------------------------------------------

# core_rst_n is asserted asynchronously and reaches only the capture
# stages of the reset synchronizers of both domains. Its delay is bounded
# instead of timed, and there is no removal edge to check it against.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The AHB bus reset is released synchronously to fabric_clk
set_input_delay {*}$fabric_side -max 10.0 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_side -min  0.0 [get_ports fabric_rst_n]
