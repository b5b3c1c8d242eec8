# ----------------------------------------------------------------------
# scan_replace.tcl    muxed scan flops in place of plain ones
# ----------------------------------------------------------------------

# Runs before the power grid, because scan_replace crashes on IHP once
# the grid is built. Chains are stitched after global placement.
set plain_flops [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_dfrbp*"]]

scan_replace

set left_plain [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_dfrbp*"]
set scan_flops [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]]
utl::info FLW 910 "scan_replace: $plain_flops plain flops, $scan_flops scan flops"
if {[llength $left_plain]} {
  utl::error FLW 911 "[llength $left_plain] flops were not replaced, first [get_full_name [lindex $left_plain 0]]"
}
