# ----------------------------------------------------------------------
# rev3_eco.tcl    release 1.2 metal-only ECO of the routed top
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl

# ======================================================================
# Procedures
# ======================================================================

# These follow rev2_eco.tcl's, which stays as it built release 1.1

proc rev3_ns {seconds} {
  return [format "%.3f" [expr {$seconds * 1e9}]]
}

proc rev3_timing {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::info FLW 1040 [format "%-6s %-4s setup wns %7s tns %8s  hold wns %7s tns %8s" $stage $corner \
      [rev3_ns [sta::worst_slack_scene $scene max]] [rev3_ns [sta::total_negative_slack_scene_cmd $scene max]] \
      [rev3_ns [sta::worst_slack_scene $scene min]] [rev3_ns [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  utl::info FLW 1041 [format "%-6s endpoints over setup %d hold %d, pins over slew %d capacitance %d" $stage \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Worst setup and hold path through each input that the edits
# connected, at both corners. Paths from the ports are found this way
# and not with -from, which does not end on inputs whose budgets refer
# to a clock pin.
proc rev3_paths {stage pins} {
  foreach name $pins {
    set pin [get_pins $name]
    foreach {corner delay} {slow max fast min} {
      set paths [find_timing_paths -through $pin -path_delay $delay -scenes [sta::find_scene $corner] \
        -group_path_count 1 -endpoint_path_count 1]
      foreach path $paths {
        utl::info FLW 1042 [format "%-6s %-4s %-4s slack %7s  through %s to %s" $stage $corner $delay \
          [rev3_ns [$path slack]] $name [get_full_name [$path pin]]]
      }
      report_checks -through $pin -path_delay $delay -scenes [sta::find_scene $corner] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $::env(REPORTS_DIR)/rev3_${stage}_${corner}_${delay}.rpt
    }
  }
}

# Name, master, place and orientation of every instance
proc rev3_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Each signal net's pins, so that a net whose pins changed shows as a
# changed entry
proc rev3_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      lappend entries [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# ======================================================================
# Release 1.1's routed database
# ======================================================================

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Parasitics of the start, extracted in a session of their own by
# eco.tcl's extract step, then the SDC, whose port budgets count from
# the clock arrivals that they give
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco_before_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(JPM_CONSTRAINTS)/implement.sdc
set_propagated_clock [all_clocks]
rev3_timing before

# ======================================================================
# Netlist edits
# ======================================================================

# Fillers, decaps, diodes and spares stay where they are: every cell
# keeps its master and place, and only pins are reconnected
set cells_before [rev3_cells $block]
set pins_before  [rev3_net_pins $block]

foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# The incremental route lays at its end only the nets made or changed
# after its start
deleteRoutingObstructions
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

foreach script $::env(REV3_EDIT_TCL) {
  source $script
}

set cells_after [rev3_cells $block]
set changed 0
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $entry} {
    incr changed
  }
}
if {$changed || [dict size $cells_after] != [dict size $cells_before]} {
  utl::error FLW 1043 "the edits changed $changed cells and [expr {[dict size $cells_after] - [dict size $cells_before]}] were added"
}

set pins_after [rev3_net_pins $block]
set touched {}
set new_nets {}
dict for {name entries} $pins_after {
  if {![dict exists $pins_before $name]} {
    lappend touched $name
    lappend new_nets $name
  } elseif {[dict get $pins_before $name] ne $entries} {
    lappend touched $name
  }
}
set gone [expr {[dict size $pins_before] - [dict size $pins_after] + [llength $new_nets]}]
utl::info FLW 1044 "[llength $touched] nets touched, [llength $new_nets] new, $gone removed: [lsort $touched]"

# ======================================================================
# Timing before routing
# ======================================================================

# The new nets carry no wire yet and the tapped nets' extractions end
# at their old pins, so the path delays here are short of the routed
# ones. That is pessimistic for hold, the check that the path from
# ahb_hwdata[2] (minimum input delay 0) must pass before it is routed.
set connected {}
dict for {name entries} $pins_after {
  foreach entry $entries {
    if {![dict exists $pins_before $name] || $entry ni [dict get $pins_before $name]} {
      lassign $entry inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      if {[$iterm isInputSignal]} {
        lappend connected $inst_name/$pin_name
      }
    }
  }
}
foreach corner {slow fast} {
  foreach delay {max min} {
    file delete -force $::env(REPORTS_DIR)/rev3_edited_${corner}_${delay}.rpt $::env(REPORTS_DIR)/rev3_after_${corner}_${delay}.rpt
  }
}
rev3_timing edited
rev3_paths edited [lsort $connected]

# ======================================================================
# Reroute
# ======================================================================

foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1045 "[llength $touched] nets to route"

global_route -end_incremental
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Antenna violations are not repaired here, since a diode would be a new
# cell: the run stops on them
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
utl::info FLW 1046 "$markers router markers, $antennas antenna violations after the reroute"
if {$antennas > 0} {
  utl::error FLW 1047 "$antennas nets break the antenna rules after the reroute"
}

# ======================================================================
# Result
# ======================================================================

global_connect
check_placement

set cells_final [rev3_cells $block]
if {$cells_final ne $cells_before} {
  utl::error FLW 1043 "the reroute changed cells"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Extraction of the result, as at sign-off: the slow corner takes the
# rules' capacitance times 1.12 and the fast corner times 0.88
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(OBJECTS_DIR)/rev3_after_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/rev3_after_$corner.spef
}
rev3_timing after
rev3_paths after [lsort $connected]

# Touched nets, whose routed lengths rev3_nets.py reads from the DEF
set names [open $::env(REPORTS_DIR)/rev3_touched.txt w]
puts $names [join [lsort $touched] "\n"]
close $names
