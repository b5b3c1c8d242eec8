# ----------------------------------------------------------------------
# export_def.tcl    DEF of a stage's database, for the layout picture
# ----------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/$::env(JPM_STAGE).odb
write_def $::env(JPM_DEF)
