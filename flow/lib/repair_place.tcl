# ----------------------------------------------------------------------
# repair_place.tcl    setup repair on the legal placement
# ----------------------------------------------------------------------

# The stock flow repairs timing only after the clock tree. The port
# budgets and the scoreboard check are short paths across the block,
# so their drivers are sized and buffered here, on ideal clocks.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
utl::info FLW 940 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement

# Buffers from placement and repair join the supply nets
global_connect
