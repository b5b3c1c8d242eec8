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
# ======================================================================
# Launch and capture across the bank boundary
# ======================================================================

# Each path group between the top and the banks, as capture less launch
# arrival over its register pairs, a bank's registers taken at the clock
# pin plus the view's insertion. A path to or from a port counts against
# the mean of the top's registers, from which the port budgets count.
proc clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  foreach name {CLK clk} {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
    if {[llength $clock_pin]} {
      return $clock_pin
    }
  }
  return ""
}

proc register_arrival {clock_pin} {
  set arrival [get_property $clock_pin arrival_max_rise]
  if {[get_property [get_cells -of_objects $clock_pin] ref_name] eq "jpm_bank"} {
    set arrival [expr {$arrival + $::insertion}]
  }
  return $arrival
}

set banks [get_cells -quiet -hierarchical -filter "ref_name == jpm_bank"]
if {[llength $banks] && $insertion ne "" && $mode ne "shift"} {
  proc bank_pins {pattern} {
    return [get_pins -quiet -of_objects $::banks -filter "lib_pin_name =~ $pattern"]
  }

  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[sink_group $pin] eq "register"} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set port_reference [expr {$total / $count}]

  set groups [list \
    check      [list [list -through [bank_pins sb_addr*] -to [bank_pins sb_hold]] [list -through [bank_pins sb_req]]] \
    write_port [list [list -to [bank_pins wb_*]] [list -from [bank_pins wb_done]]] \
    lane       [list [list -from [bank_pins fa_*]] [list -to [bank_pins fa_*]]] \
    reset      [list [list -to [bank_pins rst_n]]] \
    bist       [list [list -to [bank_pins bist_start]] [list -from [bank_pins bist_*]]] \
  ]

  puts $report ""
  puts $report [format "%-11s %7s %8s %8s  %s" group paths min_ns max_ns "widest (launch -> capture)"]
  foreach {name queries} $groups {
    # Path ends live only until the next search, so their pins are taken first
    set ends {}
    foreach query $queries {
      foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$query] {
        lappend ends [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
      }
    }
    set skews {}
    foreach pair $ends {
      set launch [clock_pin_of [lindex $pair 0]]
      set capture [clock_pin_of [lindex $pair 1]]
      set launch_name  [expr {$launch eq ""  ? "port" : [get_full_name $launch]}]
      set capture_name [expr {$capture eq "" ? "port" : [get_full_name $capture]}]
      if {$launch eq "" && $capture eq ""} {
        continue
      }
      set launch_time  [expr {$launch eq ""  ? $port_reference : [register_arrival $launch]}]
      set capture_time [expr {$capture eq "" ? $port_reference : [register_arrival $capture]}]
      lappend skews [list [expr {$capture_time - $launch_time}] "$launch_name -> $capture_name"]
    }
    if {![llength $skews]} {
      puts $report [format "%-11s %7s" $name "no path"]
      continue
    }
    set skews [lsort -real -index 0 $skews]
    set widest [expr {abs([lindex $skews 0 0]) > abs([lindex $skews end 0]) ? [lindex $skews 0] : [lindex $skews end]}]
    puts $report [format "%-11s %7d %8.3f %8.3f  %s" $name [llength $skews] \
      [lindex $skews 0 0] [lindex $skews end 0] [lindex $widest 1]]
  }
}
close $report
exit
