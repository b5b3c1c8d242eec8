# ----------------------------------------------------------------------
# floorplan.tcl    top pins by edge, scan flops
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/jpm.tcl

# ======================================================================
# Geometry
# ======================================================================

# The column lies between the two bank columns, the channel between the
# two west banks. Both follow from the core and the bank's size.
lassign [jpm::core_box] core_x0 core_y0 core_x1 core_y1
set master [[lindex [jpm::instances_of jpm_bank] 0] getMaster]
set bank_width  [jpm::um [$master getWidth]]
set bank_height [jpm::um [$master getHeight]]
set column_x0  [expr {$core_x0 + $bank_width}]
set column_x1  [expr {$core_x1 - $bank_width}]
set channel_y0 [expr {$core_y0 + $bank_height}]
set channel_y1 [expr {$core_y1 - $bank_height}]

# ======================================================================
# North edge, lanes
# ======================================================================

# West to east: lanes 0 and 1 of the west banks, then lanes 3 and 2 of
# the east banks. The outer bank's lane takes the outer place and the
# bits run so that no lane's wires cross another's on the way north.
set lanes {}
foreach lane {0 1} {
  lappend lanes {*}[lreverse [jpm::ports_matching [list "fa${lane}_ready" "fa${lane}_valid" "fa${lane}_data*"]]]
}
foreach lane {3 2} {
  lappend lanes {*}[jpm::ports_matching [list "fa${lane}_ready" "fa${lane}_valid" "fa${lane}_data*"]]
}
jpm::pins_on_horizontal_edge $lanes north Metal2 [expr {$column_x0 + 10.0}] [expr {$column_x1 - 10.0}]

# ======================================================================
# South edge, AHB, clocks and host stream
# ======================================================================

# West to east: the AHB slave, the clocks and resets in the middle, the
# host stream. The supply taps on this edge are on the ring, apart.
set south [jpm::ports_matching {
  ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
  ahb_hrdata* ahb_hreadyout ahb_hresp
  fabric_rst_n fabric_clk core_clk core_rst_n
  s_axis_tdata* s_axis_tdest* s_axis_tlast s_axis_tvalid s_axis_tready
}]
jpm::pins_on_horizontal_edge $south south Metal2 [expr {$column_x0 + 60.0}] [expr {$column_x1 - 60.0}]

# ======================================================================
# West edge, test access
# ======================================================================

# The test pins enter through the channel between the two west banks
set test [jpm::ports_matching {test_clk test_mode scan_en scan_in* scan_out*}]
jpm::pins_on_vertical_edge $test west Metal3 [expr {$channel_y0 + 2.0}] [expr {$channel_y1 - 2.0}]

set placed [expr {[llength $lanes] + [llength $south] + [llength $test]}]
set total  [llength [[ord::get_db_block] getBTerms]]
if {$placed != $total} {
  utl::error FLW 913 "$placed of $total pins placed"
}

# ======================================================================
# Scan flops
# ======================================================================

source $::env(JPM_ROOT)/flow/lib/scan_replace.tcl
