# ----------------------------------------------------------------------
# global_place.tcl    region release and scan chains after placement
# ----------------------------------------------------------------------

# ======================================================================
# Logic region
# ======================================================================

# The detailed placer keeps every cell outside a group out of its
# region, which left 322 repair and port buffers without a site. The
# logic column is in place by now, so the region goes.
set block [ord::get_db_block]
set region [$block findRegion logic]
if {$region ne "NULL"} {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  utl::info FLW 923 "logic region released"
}

# ======================================================================
# Scan chains
# ======================================================================

source $::env(JPM_ROOT)/flow/jpm_bank/chains.tcl
