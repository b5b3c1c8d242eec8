# ----------------------------------------------------------------------
# eco_func.sdc    top repair constraints with margins, 125 MHz grade
# ----------------------------------------------------------------------

source constraints/jpm_top_125/implement.sdc

# Lane hold margin
# Repair times both corners in one session, where the port budgets count
# from a reference register chosen at the slow corner. There the lanes'
# output hold read +0.051 ns at fast, and sign-off, one corner a
# session, read -0.023 ns on 41 of 706 endpoints (run 13). The lanes are
# repaired to a hold time of 0.1 ns at the port, beyond their budget of
# 0; their setup had 1.68 ns to spare.
set_output_delay {*}$core_side -min -0.1 $lane_outputs

# Bank capture margin
# A bank's view gives each input one setup value, net of the bank's
# internal clock latency of about 2.1 ns at slow, so the top's timing
# derates that latency with the late data instead of early. Flat timing
# read the scoreboard check from u_bank0 sb_addr to its SRAMs' enables
# 0.31 ns worse than the top's own sign-off did on the bank's views
# (-0.334 against -0.026 ns, run 13). Repair holds every path into a
# bank 0.35 ns beyond the setup uncertainty.
set_clock_uncertainty -setup 0.61 [get_pins u_bank*/clk]
