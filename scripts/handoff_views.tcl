# ----------------------------------------------------------------------
# handoff_views.tcl    hand-off timing model and abstract of a level
# ----------------------------------------------------------------------

# write_views.tcl times a level on its core clock alone. The top's host
# stream and AHB-Lite ports are on fabric_clk, so the clocks that
# HANDOFF_CLOCKS names are added just before the model is written,
# propagated and without source latency like the core clock. The bank
# names none.
rename write_timing_model write_core_timing_model

proc write_timing_model {args} {
  foreach sdc $::env(HANDOFF_CLOCKS) {
    source $sdc
  }
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_core_timing_model {*}$args
}

source $::env(JPM_ROOT)/flow/lib/write_views.tcl
