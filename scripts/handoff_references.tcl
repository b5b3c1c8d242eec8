# ----------------------------------------------------------------------
# handoff_references.tcl    port budget reference pins of each mode
# ----------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock
# arrival at both timing corners, which the SDC finds by at_mean_arrival
# once the tree is built. Each mode is read here on the final database
# with the slow and fast extractions, and the register clock pin chosen
# for each port clock is written out, so that the hand-off SDC can name
# it and needs no helper at integration.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
set ::clock_tree_built 1

# One mode a session, since a second SDC would add to the first
set mode $::env(HANDOFF_MODE)
read_sdc $::env(JPM_CONSTRAINTS)/$mode.sdc
set chosen [lsort [array names ::clock_arrival::chosen]]
if {![llength $chosen]} {
  puts "handoff_references: FAIL: mode $mode chose no reference pin"
  exit 1
}

set out [open $::env(HANDOFF_REFERENCES) w]
foreach key $chosen {
  set clock [lindex [split $key ,] 0]
  set pin   [string range $key [string length $clock,] end]
  if {[llength [get_pins -quiet $pin]] != 1} {
    puts "handoff_references: FAIL: $pin does not name exactly one pin"
    exit 1
  }
  puts $out [list $clock $pin]
  puts "handoff_references: $mode $clock $pin"
}
close $out
