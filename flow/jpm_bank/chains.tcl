# ----------------------------------------------------------------------
# chains.tcl    bank scan chains, two loops from the inner edge
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/scan_stitch.tcl

# Chain 0 takes the south half of the registers and chain 1 the north
# half, each a loop from its scan_in pin back to its scan_out pin. The
# register nearest scan_out goes last, since it drives the pin within
# the port budget.
set units [scan::units [scan::registers]]
set halves [scan::split_by $units 3 2]
set enable [scan::port_net scan_en]

set lines {}
foreach chain {0 1} half $halves {
  lassign [scan::port_point "scan_in\[$chain\]"] x y
  lassign [scan::port_point "scan_out\[$chain\]"] out_x out_y
  set ordered [scan::end_near [scan::loop_order $half $x $y] $out_x $out_y]
  set out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  lassign [scan::wire_chain $ordered $enable [scan::port_net "scan_in\[$chain\]"] "" $out] registers latches
  utl::info FLW 933 "chain $chain: $registers registers, $latches lockup latches"
  lappend lines "chain$chain $registers $latches"
}
scan::report $::env(REPORTS_DIR)/scan_chains.txt $lines
