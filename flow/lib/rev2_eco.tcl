# ----------------------------------------------------------------------
# rev2_eco.tcl    release 1.1 functional ECO and spare cells
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl

# ======================================================================
# Procedures
# ======================================================================

# These follow eco.tcl's, which stays as it built release 1.0

proc rev2_ns {seconds} {
  return [format "%.3f" [expr {$seconds * 1e9}]]
}

proc rev2_timing {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::info FLW 1020 [format "%-6s %-4s setup wns %7s tns %8s  hold wns %7s tns %8s" $stage $corner \
      [rev2_ns [sta::worst_slack_scene $scene max]] [rev2_ns [sta::total_negative_slack_scene_cmd $scene max]] \
      [rev2_ns [sta::worst_slack_scene $scene min]] [rev2_ns [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  utl::info FLW 1021 [format "%-6s endpoints over setup %d hold %d, pins over slew %d capacitance %d" $stage \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Master, place and pins of each signal net, so that a net whose pins
# changed or moved shows as a changed entry
proc rev2_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# ======================================================================
# Release 1.0's routed database
# ======================================================================

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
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
rev2_timing before

# ======================================================================
# Netlist edits
# ======================================================================

remove_fillers

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [rev2_net_pins $block]

# The top's test nets are dont_touch for the flow's repairs; the edits
# connect to the scan enable and chains
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# Routed nets stay as they are. Only the nets that the edits make or
# change get routes, at the end of the incremental global route.
deleteRoutingObstructions
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# The level's functional change, then its spare cells
foreach script $::env(REV2_EDIT_TCL) {
  source $script
}

# ======================================================================
# Placement of the new cells
# ======================================================================

# Every start cell is locked, so that legalization moves only new cells
proc rev2_legalize {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
rev2_legalize $block $cells_before

# ======================================================================
# Slew and capacitance of the new logic
# ======================================================================

# The patch joins registers up to 580 um apart, and its first build left
# a NAND4 driving a 520 um net at 4.67 ns of slew against 2.51. Design
# repair may size the patch's own cells and buffer the nets that they
# drive: every start cell and spare, and every other net, is dont_touch
# while it runs.
set patch_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] && ![string match spare_* $name]} {
    lappend patch_cells $inst
  }
}
set free_nets {}
foreach inst $patch_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      dict set free_nets [$net getName] 1
    }
  }
}
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if {$inst ni $patch_cells && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

est::set_parasitics_src placement
repair_design
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
rev2_legalize $block $cells_before

# Nets that are new or whose pins changed or moved. The estimator
# crashes on them here (computeAverageCutResistance), so they are timed
# once routed and extracted.
set pins_after [rev2_net_pins $block]
set touched {}
dict for {name entries} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $entries} {
    lappend touched $name
  }
}

set added [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict incr added [[$inst getMaster] getName]
  }
}
set removed [expr {[dict size $cells_before] + [tcl::mathop::+ 0 {*}[dict values $added]] - [llength [$block getInsts]]}]
utl::info FLW 1022 "[tcl::mathop::+ 0 {*}[dict values $added]] cells added, $removed removed"
dict for {master count} $added {
  utl::info FLW 1022 "  $count x $master"
}

# ======================================================================
# Reroute
# ======================================================================

# Each net whose pins changed or moved loses its wires, and the router
# lays it again from its new guides
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1023 "[llength $touched] nets to route"

global_route -end_incremental
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)]} {
  set round 0
  while {[check_antennas] > 0 && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
utl::info FLW 1024 "$markers router markers after the reroute"

# ======================================================================
# Fill and result
# ======================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Extraction of the result, as at sign-off: the slow corner takes the
# rules' capacitance times 1.12 and the fast corner times 0.88
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(OBJECTS_DIR)/rev2_after_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/rev2_after_$corner.spef
}
rev2_timing after
