# ----------------------------------------------------------------------
# report_groups.tcl    worst setup path of each path group
# ----------------------------------------------------------------------

# Run through the ORFS 'run' target, as report_place.tcl. The slow
# corner is read unless JPM_CORNER names another.
set level  $::env(JPM_LEVEL)
set mode   $::env(JPM_MODE)
set stage  $::env(JPM_STAGE)
set corner [expr {[info exists ::env(JPM_CORNER)] ? $::env(JPM_CORNER) : "slow"}]

read_db $::env(RESULTS_DIR)/$stage.odb

# Standard cells
# JPM_CELL_LIBRARY_DIR names another revision of the standard-cell
# Liberty, read in place of the platform's files of the same names. The
# SRAM and bank views stay as the flow reads them.
set cell_library ""
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[string match sg13g2_stdcell_* [file tail $lib]]} {
    if {[info exists ::env(JPM_CELL_LIBRARY_DIR)] && $::env(JPM_CELL_LIBRARY_DIR) ne ""} {
      set lib $::env(JPM_CELL_LIBRARY_DIR)/[file tail $lib]
    }
    set cell_library $lib
  }
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

set stream [open $cell_library]
set header [read $stream 4000]
close $stream
if {![regexp {\$Revision: ([0-9.]+) \$} $header -> revision]} {
  set revision unknown
}

# Parasitics and constraints
if {[string match 6_* $stage]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(JPM_CONSTRAINTS)/$mode.sdc

# ======================================================================
# Procedures
# ======================================================================

proc macro_pins {master pattern} {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $master"]
  if {![llength $cells]} {
    return {}
  }
  return [get_pins -quiet -of_objects $cells -filter "lib_pin_name =~ $pattern"]
}

proc bank_pins {pattern} {
  return [macro_pins jpm_bank $pattern]
}

proc registers_named {pattern} {
  set found {}
  foreach register [all_registers -cells] {
    if {[string match $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  return $found
}

proc end_name {path_end} {
  return [get_full_name [get_property $path_end endpoint]]
}

# Path ends live only until the next search, so their figures are taken
# as they are found: slack, data arrival, required time, start and end
proc summary {path_end} {
  set slack   [get_property $path_end slack]
  set arrival [get_property [lindex [get_property $path_end points] end] arrival]
  return [list $slack $arrival [expr {$arrival + $slack}] \
    [get_full_name [get_property $path_end startpoint]] [end_name $path_end]]
}

# ======================================================================
# Groups
# ======================================================================

# Each group is one or more path queries. Its worst slack is the worst
# over them, and an endpoint that fails in any of them counts once. A
# query that begins with -except leaves out paths whose startpoint
# matches the pattern after it.
set bank_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set top_sram  RM_IHPSG13_2P_512x32_c2_bm_bist

if {$level eq "jpm_bank"} {
  set predictor [registers_named u_predictor*]
  set bist      [registers_named u_bist*]
  set groups [list \
    check_address   [list [list -to [get_ports {sb_req sb_addr[*]}]]] \
    check_hold      [list [list -from [get_ports sb_hold]]] \
    sram_read       [list [list -through [macro_pins $bank_sram A_DOUT*]]] \
    predictor       [list [list -from $predictor -to $predictor]] \
    reset           [list [list -from [get_ports rst_n]]] \
    lane            [list [list -to [get_ports {fa_data[*] fa_valid}]] [list -from [get_ports fa_ready]]] \
    write_port      [list [list -from [get_ports {wb_data[*] wb_addr[*] wb_valid}]] [list -to [get_ports wb_done]]] \
    control         [list [list -from [get_ports {ctl_time[*] ctl_step[*] ctl_start}]] \
                          [list -to [get_ports {ctl_busy ctl_due ctl_overdue}]]] \
    bist            [list [list -from $bist] [list -to $bist] [list -to [get_ports {bist_done bist_fail[*]}]]] \
    test_ports      [list [list -from [get_ports {scan_in[*] scan_en}]] [list -to [get_ports {scan_out[*]}]]] \
  ]
} else {
  set bist [registers_named u_mbist*]
  set groups [list \
    check           [list [list -through [bank_pins sb_addr*] -to [bank_pins sb_hold]]] \
    buffer1_word    [list [list -to [registers_named u_mbist*buffer1_word*]]] \
    buffer_port_a   [list [list -from [macro_pins $top_sram A_CLK]]] \
    buffer_port_b   [list [list -from [macro_pins $top_sram B_CLK]]] \
    reset           [list [list -to [bank_pins rst_n]]] \
    crossings       [list [list -from [get_clocks core_clk] -to [get_clocks fabric_clk]] \
                          [list -except u_buffer*/u_macro/* -from [get_clocks fabric_clk] -to [get_clocks core_clk]]] \
    lane            [list [list -through [bank_pins fa_data*]] [list -through [bank_pins fa_valid]] \
                          [list -to [bank_pins fa_ready]]] \
    write_port      [list [list -to [bank_pins wb_*]] [list -through [bank_pins wb_done]]] \
    bank_control    [list [list -to [bank_pins ctl_*]] [list -through [bank_pins ctl_*]] \
                          [list -to [bank_pins bist_start]] [list -through [bank_pins bist_*]]] \
    bist            [list [list -from $bist] [list -from [get_clocks core_clk] -to $bist]] \
  ]
}

# ======================================================================
# Report
# ======================================================================

set report [open $::env(JPM_REPORT) w]
set paths  [open $::env(JPM_REPORT).paths w]
puts $report "level           $level"
puts $report "stage           $stage"
puts $report "mode            $mode"
puts $report "corner          $corner"
puts $report "cell_library    $revision $cell_library"
puts $report ""
puts $report [format "%-15s %8s %8s %8s %7s  %s" group slack_ns arrival required failing "start -> end"]

sta::set_report_path_digits 3

# Worst path and failing endpoints of each group
set grouped {}
foreach {name queries} $groups {
  set worst {}
  set failing {}
  foreach query $queries {
    set except ""
    if {[lindex $query 0] eq "-except"} {
      set except [lindex $query 1]
      set query  [lrange $query 2 end]
    }
    if {[lsearch -exact $query {}] >= 0} {
      continue
    }
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                        -sort_by_slack {*}$query] {
      if {$except ne "" && [string match $except [get_full_name [get_property $path_end startpoint]]]} {
        continue
      }
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [summary $path_end]
        sta::redirect_string_begin
        sta::report_path_end $path_end
        set worst_text [sta::redirect_string_end]
      }
      if {$slack < 0} {
        dict set failing [end_name $path_end] 1
      }
    }
  }
  foreach endpoint [dict keys $failing] {
    dict set grouped $endpoint 1
  }
  if {$worst eq ""} {
    puts $report [format "%-15s %8s" $name "no path"]
    continue
  }
  lassign $worst slack arrival required start end
  puts $report [format "%-15s %8.3f %8.3f %8.3f %7d  %s -> %s" $name \
    $slack $arrival $required [dict size $failing] $start $end]
  puts $paths "\nGroup $name"
  puts $paths $worst_text
}

# Failing endpoints outside every group
set rest {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max 0 -sort_by_slack] {
  if {![dict exists $grouped [end_name $path_end]]} {
    lappend rest [summary $path_end]
  }
}
puts $report ""
puts $report "failing endpoints in no group: [llength $rest]"
foreach path [lrange $rest 0 19] {
  lassign $path slack arrival required start end
  puts $report [format "  %8.3f %8.3f  %s -> %s" $slack $arrival $start $end]
}

puts $report ""
puts $report [format "wns_ns          %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $report [format "tns_ns          %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
close $report
close $paths
