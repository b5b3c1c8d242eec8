# ----------------------------------------------------------------------
# extract_corners.tcl    one corner's extraction of a routed level
# ----------------------------------------------------------------------

# The kit's magic rule sets name no corner in their headers. Against
# their nominal set, max has 10 to 15% more capacitance and 17% more
# resistance, and min as much less, so max is the slow corner's RC. Read
# by OpenRCX, though, the nominal set gives 2.7 times the capacitance of
# the platform's rules, and flat timing on them missed setup by 8.2 ns.
# Only their spread is taken, as sign-off does: the platform's rules,
# with capacitance times 1.12 at slow and 0.88 at fast.
set corner $::env(JPM_CORNER)
set capacitance_factors {
  slow 1.12
  typ  1.00
  fast 0.88
}
set factor [dict get $capacitance_factors $corner]

set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/6_final.odb

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $factor -gndc_factor $factor

# Written under another name and renamed once complete, so that a
# session that dies leaves no partial SPEF for timing to read
set spef $::env(RESULTS_DIR)/6_final_$corner.spef
write_spef $spef.partial
file rename -force $spef.partial $spef
