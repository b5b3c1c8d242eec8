# ----------------------------------------------------------------------
# report_place.tcl    timing and size of a level at one stage
# ----------------------------------------------------------------------

# Run through the ORFS 'run' target, with JPM_LEVEL, JPM_MODE, JPM_STAGE
# and JPM_REPORT set. One corner's views are read (JPM_CORNER, slow by
# default).
set level  $::env(JPM_LEVEL)
set mode   $::env(JPM_MODE)
set stage  $::env(JPM_STAGE)
set corner [expr {[info exists ::env(JPM_CORNER)] ? $::env(JPM_CORNER) : "slow"}]

read_db $::env(RESULTS_DIR)/$stage.odb

# JPM_CELL_LIBRARY_DIR names another revision of the standard-cell
# Liberty, read in place of the platform's files of the same names
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[info exists ::env(JPM_CELL_LIBRARY_DIR)] && $::env(JPM_CELL_LIBRARY_DIR) ne ""
      && [string match sg13g2_stdcell_* [file tail $lib]]} {
    set lib $::env(JPM_CELL_LIBRARY_DIR)/[file tail $lib]
  }
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of the stage: the extracted final layout, else estimates
# from placement. A later session can't estimate from the global routes
# (read_guides leaves them out, GRT-0008), so the global route stage's
# own figures are read from its log.
if {[string match 6_* $stage]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# Once the tree is built the port budgets count from its mean arrival
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(JPM_CONSTRAINTS)/$mode.sdc

# ======================================================================
# Procedures
# ======================================================================

proc ns {seconds} {
  return [format "%.3f" [expr {$seconds * 1e9}]]
}

# Cells on a path: the instance output pins it passes
proc stages {path_end} {
  set count 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr count
    }
  }
  return $count
}

proc macro_pins {master pattern} {
  set cells [get_cells -hierarchical -filter "ref_name == $master"]
  return [get_pins -of_objects $cells -filter "lib_pin_name =~ $pattern"]
}

# ======================================================================
# Size
# ======================================================================

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# ======================================================================
# Timing
# ======================================================================

set report [open $::env(JPM_REPORT) w]
puts $report "level           $level"
puts $report "stage           $stage"
puts $report "mode            $mode"
puts $report "corner          $corner"
puts $report "wns_ns          [ns [sta::worst_slack_cmd max]]"
puts $report "tns_ns          [ns [sta::total_negative_slack_cmd max]]"
puts $report "hold_wns_ns     [ns [sta::worst_slack_cmd min]]"
puts $report "hold_tns_ns     [ns [sta::total_negative_slack_cmd min]]"
puts $report "cells           $cells"
puts $report [format "cell_area_um2   %.0f" $cell_area]
puts $report [format "core_area_um2   %.0f" $core_area]
puts $report [format "macro_area_um2  %.0f" $macro_area]
puts $report [format "utilization_pct %.1f" $utilization]

# Scoreboard check path on its own
if {$level eq "jpm_bank"} {
  set check [find_timing_paths -path_delay max -from [get_ports sb_hold] \
    -to [macro_pins RM_IHPSG13_1P_512x64_c2_bm_bist A_?EN]]
  set check_name "sb_hold to the SRAM enables"
} else {
  set banks [get_cells -hierarchical -filter "ref_name == jpm_bank"]
  set check [find_timing_paths -path_delay max \
    -through [get_pins -of_objects $banks -filter "lib_pin_name =~ sb_addr*"] \
    -to [get_pins -of_objects $banks -filter "lib_pin_name == sb_hold"]]
  set check_name "bank sb_addr through the compare to bank sb_hold"
}
if {[llength $check]} {
  puts $report [format "check_ns        %.3f   (%s)" [get_property [lindex $check 0] slack] $check_name]
} else {
  puts $report "check_ns        none   ($check_name: no path)"
}

# Worst endpoints up to 0.5 ns of slack, start to end
puts $report "\nworst endpoints (slack ns, stages, start, end)"
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path_end slack]
  if {$slack > 0.5} {
    continue
  }
  puts $report [format "  %8.3f %3d  %s  ->  %s" $slack [stages $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Worst hold endpoints up to 0.1 ns of slack
puts $report "\nworst hold endpoints (slack ns, start, end)"
foreach path_end [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path_end slack]
  if {$slack > 0.1} {
    continue
  }
  puts $report [format "  %8.3f  %s  ->  %s" $slack \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report

# Full paths for the record
set paths $::env(JPM_REPORT).paths
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $paths
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $paths
if {[llength $check]} {
  if {$level eq "jpm_bank"} {
    report_checks -path_delay max -from [get_ports sb_hold] -to [macro_pins RM_IHPSG13_1P_512x64_c2_bm_bist A_?EN] \
      -fields {fanout cap slew} -digits 3 >> $paths
  } else {
    report_checks -path_delay max -through [get_pins -of_objects $banks -filter "lib_pin_name =~ sb_addr*"] \
      -to [get_pins -of_objects $banks -filter "lib_pin_name == sb_hold"] -fields {fanout cap slew} -digits 3 >> $paths
  }
}
