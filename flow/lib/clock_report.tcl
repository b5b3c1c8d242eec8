# ----------------------------------------------------------------------
# clock_report.tcl    clock insertion delay and skew by sink group
# ----------------------------------------------------------------------

# Run through the ORFS 'run' target with JPM_LEVEL, JPM_MODE, JPM_STAGE,
# JPM_CORNER and JPM_REPORT set. Arrivals are the late rising arrivals
# at the clock pins, OCV derate included, from the clock port.
set level  $::env(JPM_LEVEL)
set mode   $::env(JPM_MODE)
set stage  $::env(JPM_STAGE)
set corner $::env(JPM_CORNER)

read_db $::env(RESULTS_DIR)/$stage.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics of the final layout, else placement estimates
set spef [expr {[info exists ::env(JPM_SPEF)] ? $::env(JPM_SPEF) : "$::env(RESULTS_DIR)/6_final_$corner.spef"}]
if {[string match 6_* $stage]} {
  if {![file exists $spef]} {
    utl::error FLW 967 "clock report: $spef not found"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(JPM_CONSTRAINTS)/$mode.sdc

# ======================================================================
# Sinks by group
# ======================================================================

proc sink_group {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    return sram
  }
  if {$master eq "jpm_bank"} {
    return bank
  }
  if {[string match sg13g2_*lgcp* $master]} {
    return gate
  }
  return register
}

# Insertion delay of a hardened block's view behind its clock pin, from
# the view's max_clock_tree_path arc
proc block_insertion {} {
  foreach lib $::env([string toupper $::corner]_LIB_FILES) {
    if {![string match */jpm_bank_*.lib $lib]} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
      utl::error FLW 971 "clock report: no max_clock_tree_path in $lib"
    }
    return $value
  }
  return ""
}
set insertion [block_insertion]

set report [open $::env(JPM_REPORT) w]
puts $report "level $level mode $mode stage $stage corner $corner"
puts $report [format "%-11s %-9s %6s %8s %8s %8s %8s  %s" clock group sinks min_ns mean_ns max_ns skew_ns "latest pin"]

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  array unset arrivals
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      utl::error FLW 968 "clock report: no arrival at [get_full_name $pin]"
    }
    lappend arrivals([sink_group $pin]) [list $arrival [get_full_name $pin]]
  }
  foreach group {register gate sram bank} {
    if {![info exists arrivals($group)]} {
      continue
    }

    # Each SRAM clock pin on a line of its own
    if {$group eq "sram"} {
      foreach entry [lsort -index 1 $arrivals($group)] {
        puts $report [format "%-11s %-9s %6d %8.3f %8.3f %8.3f %8.3f  %s" $clock $group 1 \
          [lindex $entry 0] [lindex $entry 0] [lindex $entry 0] 0.0 [lindex $entry 1]]
      }
      continue
    }
    set sorted [lsort -real -index 0 $arrivals($group)]
    set total 0.0
    foreach entry $sorted {
      set total [expr {$total + [lindex $entry 0]}]
    }
    set first [lindex $sorted 0 0]
    set last  [lindex $sorted end 0]
    puts $report [format "%-11s %-9s %6d %8.3f %8.3f %8.3f %8.3f  %s" $clock $group [llength $sorted] \
      $first [expr {$total / [llength $sorted]}] $last [expr {$last - $first}] [lindex $sorted end 1]]

    # Bank registers: the pin's arrival and the view's own insertion
    if {$group eq "bank" && $insertion ne ""} {
      puts $report [format "%-11s %-9s %6d %8.3f %8.3f %8.3f %8.3f  %s" $clock bank_regs [llength $sorted] \
        [expr {$first + $insertion}] [expr {$total / [llength $sorted] + $insertion}] [expr {$last + $insertion}] \
        [expr {$last - $first}] "view insertion $insertion"]
    }
  }
}
close $report
exit
