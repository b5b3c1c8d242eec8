# ----------------------------------------------------------------------
# post_grt.tcl    antenna repair on the global routes
# ----------------------------------------------------------------------

# Diodes go in with a margin on the ratio, so that the detour a net
# takes in detailed routing does not break the rule again. The stock
# repair without a margin is switched off (MAX_REPAIR_ANTENNAS_ITER_GRT).
# A level whose global route keeps an overflow leaves the repair to the
# routed wires (GRT_ANTENNA_REPAIR = 0): each of its passes would route
# the overflow again.
if {![info exists ::env(GRT_ANTENNA_REPAIR)] || $::env(GRT_ANTENNA_REPAIR)} {

  # The test nets are kept from the timing repairs alone: a diode on one
  # of them stopped the stage (ODB-0373, run 13)
  if {[info exists ::env(GRT_DONT_TOUCH_NETS)] && $::env(GRT_DONT_TOUCH_NETS) ne ""} {
    unset_dont_touch [get_nets $::env(GRT_DONT_TOUCH_NETS)]
  }
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}

# Diodes join the supply nets
global_connect
