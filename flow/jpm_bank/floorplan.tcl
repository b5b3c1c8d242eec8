# ----------------------------------------------------------------------
# floorplan.tcl    bank pins on the inner edge, scan flops
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/jpm.tcl

# ======================================================================
# Pins
# ======================================================================

# Every pin lies on the east edge, which faces the top column in R0 and
# again after the east banks' MY. The pins keep to a band at the north
# end of the edge, two Metal3 tracks apart, the closest that the pin
# placer keeps them: in the south banks the rest of the edge lies beside
# the top's two buffers, whose 57 um gaps could not carry the bank's
# wires past them (global route spilled some 11,000 wires over the
# banks). Within the band, south to north: the write port, then clock,
# check, control, BIST and test, then the lane. Bits run upward in index
# order so the top's routes to the north edge do not cross.
lassign [jpm::die_box] die_x0 die_y0 die_x1 die_y1
set pin_pitch 0.84

set write_pins [jpm::ports_matching {wb_done wb_valid wb_addr* wb_data*}]
set middle_pins [jpm::ports_matching {
  scan_in* scan_out* scan_en test_mode
  bist_start bist_done bist_fail*
  ctl_time* ctl_step* ctl_start
  sb_addr* sb_req clk sb_hold rst_n
  ctl_busy ctl_due ctl_overdue
}]
set lane_pins [jpm::ports_matching {fa_ready fa_valid fa_data*}]

# Each group's share of the band follows its pin count
set count [expr {[llength $write_pins] + [llength $middle_pins] + [llength $lane_pins]}]
set band_y1 [expr {$die_y1 - 2.0}]
set band_y0 [expr {floor(($band_y1 - $count * $pin_pitch) / 0.42) * 0.42}]
set write_top  [expr {$band_y0 + [llength $write_pins] * $pin_pitch}]
set middle_top [expr {$write_top + [llength $middle_pins] * $pin_pitch}]
set band_y1    [expr {$middle_top + [llength $lane_pins] * $pin_pitch}]
utl::info FLW 913 [format "pin band %.2f to %.2f um" $band_y0 $band_y1]
jpm::pins_on_vertical_edge $write_pins  east Metal3 $band_y0    $write_top
jpm::pins_on_vertical_edge $middle_pins east Metal3 $write_top  $middle_top
jpm::pins_on_vertical_edge $lane_pins   east Metal3 $middle_top $band_y1

set placed [expr {[llength $write_pins] + [llength $middle_pins] + [llength $lane_pins]}]
set total  [llength [[ord::get_db_block] getBTerms]]
if {$placed != $total} {
  utl::error FLW 912 "$placed of $total pins placed"
}

# ======================================================================
# Scan flops
# ======================================================================

source $::env(JPM_ROOT)/flow/lib/scan_replace.tcl

# ======================================================================
# Spare room
# ======================================================================

# Boxes held free of logic until the ECO adds its spare groups there
# (spare_cells.tcl). The lane's output registers fill the north-east
# corner beside their pins, and no group found room within 150 um of
# them after routing (run 24b).
if {[info exists ::env(SPARE_RESERVE)] && $::env(SPARE_RESERVE) ne ""} {
  set block [ord::get_db_block]
  foreach {x0 y0 x1 y1} $::env(SPARE_RESERVE) {
    odb::dbBlockage_create $block [jpm::dbu $x0] [jpm::dbu $y0] [jpm::dbu $x1] [jpm::dbu $y1]
    utl::info FLW 914 "spare room held at ($x0, $y0) to ($x1, $y1) um"
  }
}
