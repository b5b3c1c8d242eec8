# ----------------------------------------------------------------------
# write_netlist.tcl    Verilog netlist of a placed database
# ----------------------------------------------------------------------

read_db $::env(JPM_DB)
write_verilog $::env(JPM_NETLIST)
