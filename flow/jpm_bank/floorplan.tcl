# ----------------------------------------------------------------------
# floorplan.tcl    bank pins on the inner edge, scan flops
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/jpm.tcl

# ======================================================================
# Pins
# ======================================================================

# Every pin lies on the east edge, which faces the top column in R0 and
# again after the east banks' MY. Bits run upward in index order so the
# top's routes to the north edge do not cross.
lassign [jpm::die_box] die_x0 die_y0 die_x1 die_y1
set third [expr {($die_y1 - $die_y0) / 3.0}]
set south_top  [expr {$die_y0 + $third}]
set middle_top [expr {$die_y0 + 2.0 * $third}]

# Write port, south third
set write_pins [jpm::ports_matching {wb_done wb_valid wb_addr* wb_data*}]
jpm::pins_on_vertical_edge $write_pins east Metal3 [expr {$die_y0 + 10.0}] [expr {$south_top - 5.0}]

# Clock, check, control, BIST and test, middle third
# The check pins sit in the middle, nearest the scoreboard at the die
# centre for the north and the south banks alike.
set middle_pins [jpm::ports_matching {
  scan_in* scan_out* scan_en test_mode
  bist_start bist_done bist_fail*
  ctl_time* ctl_step* ctl_start
  sb_addr* sb_req clk sb_hold rst_n
  ctl_busy ctl_due ctl_overdue
}]
jpm::pins_on_vertical_edge $middle_pins east Metal3 [expr {$south_top + 5.0}] [expr {$middle_top - 5.0}]

# Lane, north third
set lane_pins [jpm::ports_matching {fa_ready fa_valid fa_data*}]
jpm::pins_on_vertical_edge $lane_pins east Metal3 [expr {$middle_top + 5.0}] [expr {$die_y1 - 10.0}]

set placed [expr {[llength $write_pins] + [llength $middle_pins] + [llength $lane_pins]}]
set total  [llength [[ord::get_db_block] getBTerms]]
if {$placed != $total} {
  utl::error FLW 912 "$placed of $total pins placed"
}

# ======================================================================
# Scan flops
# ======================================================================

source $::env(JPM_ROOT)/flow/lib/scan_replace.tcl
