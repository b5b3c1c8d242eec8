# ----------------------------------------------------------------------
# write_views.tcl    abstract LEF and one corner's timing model
# ----------------------------------------------------------------------

# One corner a session: with several loaded, every view would get the
# slow corner's clock-to-output and hide hold at the top. The clock is
# the only constraint: no driver (it would count into every arc), no
# derate (the top derates the model as a cell) and no port budget.
#
# JPM_CELL_LIBRARY_DIR names another revision of the standard-cell
# Liberty, read in place of the platform's, and JPM_VIEW_SUFFIX is added
# to the view's name (jpm_bank_slow_r014.lib), for ECO rounds that
# repair against both revisions (eco.tcl). Such a view writes no LEF.
set corner $::env(JPM_CORNER)
set stage  $::env(JPM_STAGE)
set views  $::env(JPM_VIEWS)
set revision_dir [expr {[info exists ::env(JPM_CELL_LIBRARY_DIR)] ? $::env(JPM_CELL_LIBRARY_DIR) : ""}]
set suffix [expr {[info exists ::env(JPM_VIEW_SUFFIX)] ? $::env(JPM_VIEW_SUFFIX) : ""}]
if {($revision_dir eq "") != ($suffix eq "")} {
  utl::error FLW 966 "JPM_CELL_LIBRARY_DIR and JPM_VIEW_SUFFIX are set together or not at all"
}
file mkdir $views

read_db $::env(RESULTS_DIR)/$stage.odb
set swapped 0
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {$revision_dir ne "" && [string match sg13g2_stdcell_* [file tail $lib]]} {
    set lib $revision_dir/[file tail $lib]
    incr swapped
  }
  read_liberty $lib
}
if {$revision_dir ne "" && $swapped != 1} {
  utl::error FLW 966 "$swapped standard-cell Liberty files replaced from $revision_dir, not 1"
}
source $::env(JPM_CONSTRAINTS)/clock_core.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

if {[string match 3_* $stage]} {
  estimate_parasitics -placement
} elseif {[string match 6_* $stage]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final_$corner.spef
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set lib $views/$::env(DESIGN_NAME)_$corner$suffix.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner$suffix -cell_name $::env(DESIGN_NAME) $lib

# Before the tree the bank's clock is ideal, as in its own timing, but
# the model still takes the unbuffered clock nets as insertion delay
# (over 10 ns). That insertion is set to zero until the tree is built.
if {[string match 3_* $stage]} {
  set file [open $lib]
  set text [read $file]
  close $file
  set text [regsub -all {(timing_type : (max|min)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*"} $text {\10.00000\30.00000"}]
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
}
if {$corner eq "slow" && $suffix eq ""} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
