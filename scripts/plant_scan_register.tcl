# ----------------------------------------------------------------------
# plant_scan_register.tcl    scan register on no chain, for fault runs
# ----------------------------------------------------------------------

# Run through the ORFS 'run' target with JPM_STAGE, JPM_FAULT_REGISTER
# and JPM_FAULT_DB set. The copy is written to JPM_FAULT_DB, and the
# level's own database is left as it was.
read_db $::env(RESULTS_DIR)/$::env(JPM_STAGE).odb

set block    [ord::get_db_block]
set master   [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set register [odb::dbInst_create $block $master $::env(JPM_FAULT_REGISTER)]
if {$register eq "NULL"} {
  utl::error FLW 961 "$::env(JPM_FAULT_REGISTER) could not be added"
}

write_db $::env(JPM_FAULT_DB)
puts "planted [$register getName] ([$master getName]) in $::env(JPM_FAULT_DB)"
