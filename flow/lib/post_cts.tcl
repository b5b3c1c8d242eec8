# ----------------------------------------------------------------------
# post_cts.tcl    port budgets on the built tree, then repair
# ----------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which only the built tree gives, so the constraints are read again
# with the tree marked built before timing is repaired. SDC_FILE is no
# longer set at this stage, so the path is formed here.
set ::clock_tree_built 1
read_sdc $::env(JPM_ROOT)/constraints/$::env(DESIGN_NAME)/implement.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# Tree and repair buffers join the supply nets
global_connect
