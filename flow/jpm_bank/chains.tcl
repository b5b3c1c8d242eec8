# ----------------------------------------------------------------------
# chains.tcl    bank scan chains, two loops from the inner edge
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/scan_stitch.tcl

# Chain 0 takes the south half of the registers and chain 1 the north
# half, each a loop from its scan_in pin back to its scan_out pin. The
# register nearest scan_out goes last, since it drives the pin within
# the port budget.
#
# Both scan_out pins stand in the north half, so chain 0's nearest
# register was the south half's northernmost, 265 um from its pin in
# the 125 MHz bank (run 25a). With SCAN_ENDS_AT_PINS set, each chain's
# last register is taken first, the one nearest its pin among all
# registers, and the rest are split into halves and looped as before.
set units [scan::units [scan::registers]]
set ends [dict create]
if {[info exists ::env(SCAN_ENDS_AT_PINS)] && $::env(SCAN_ENDS_AT_PINS) ne ""} {
  foreach chain {0 1} {
    lassign [scan::port_point "scan_out\[$chain\]"] out_x out_y
    set units [scan::end_near $units $out_x $out_y]
    dict set ends $chain [lindex $units end]
    set units [lrange $units 0 end-1]
    utl::info FLW 936 "chain $chain ends on [[lindex [dict get $ends $chain] 0 end] getName]"
  }
}
set halves [scan::split_by $units 3 2]
set enable [scan::port_net scan_en]

set lines {}
foreach chain {0 1} half $halves {
  lassign [scan::port_point "scan_in\[$chain\]"] x y
  lassign [scan::port_point "scan_out\[$chain\]"] out_x out_y
  if {[dict exists $ends $chain]} {
    set ordered [concat [scan::loop_order $half $x $y] [list [dict get $ends $chain]]]
  } else {
    set ordered [scan::end_near [scan::loop_order $half $x $y] $out_x $out_y]
  }
  set out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  lassign [scan::wire_chain $ordered $enable [scan::port_net "scan_in\[$chain\]"] "" $out] registers latches
  utl::info FLW 933 "chain $chain: $registers registers, $latches lockup latches"
  lappend lines "chain$chain $registers $latches"
}
scan::report $::env(REPORTS_DIR)/scan_chains.txt $lines
