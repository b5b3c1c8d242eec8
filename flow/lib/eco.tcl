# ----------------------------------------------------------------------
# eco.tcl    timing repair and reroute of a routed level
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl

# ======================================================================
# Procedures
# ======================================================================

# The platform's extraction rules are nominal only. As at sign-off, the
# slow corner takes their capacitance times 1.12 and the fast corner
# times 0.88. adjust_rc scales from the values as extracted, not from
# the last adjustment.
proc eco_extract {stage} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(OBJECTS_DIR)/eco_${stage}_$corner.spef
  }
}

# A corner of another Liberty revision reads the extraction of the
# corner that it is named after
proc eco_read_parasitics {stage} {
  foreach corner $::eco_corners {
    set extracted [dict get $::eco_extraction $corner]
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco_${stage}_$extracted.spef
  }
}

proc eco_ns {seconds} {
  return [format "%.3f" [expr {$seconds * 1e9}]]
}

proc eco_timing {stage} {
  foreach corner $::eco_corners {
    set scene [sta::find_scene $corner]
    utl::info FLW 950 [format "%-6s %-4s setup wns %7s tns %8s  hold wns %7s tns %8s" $stage $corner \
      [eco_ns [sta::worst_slack_scene $scene max]] [eco_ns [sta::total_negative_slack_scene_cmd $scene max]] \
      [eco_ns [sta::worst_slack_scene $scene min]] [eco_ns [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  utl::info FLW 951 [format "%-6s endpoints over setup %d hold %d, pins over slew %d capacitance %d" $stage \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Master and location of every cell on each signal net, so that a net
# whose pins changed or moved shows as a changed entry
proc eco_net_pins {block} {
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
# Routed database
# ======================================================================

# ECO_REVISION_LIBRARY_DIR names the folder of another revision of the
# standard-cell Liberty, and ECO_REVISION_NAME a short name for it. Each
# corner then gets a twin, named with the revision, that reads that
# revision's standard cells, the same SRAM views and the bank's views
# written with that revision (write_views.tcl), and the twin's
# parasitics are its corner's. Repair sees every corner, so the round
# repairs against both revisions. The 125 MHz grade sets them for the
# PDK's revision 0.1.4, which release 2.0's flat timing must pass as
# well as the platform's 0.1.3 (run 25: setup -0.162 ns, hold -0.007 ns
# with 0.1.4). Unset, the round reads the platform's corners alone.
set ::eco_base_corners $::env(CORNERS)
set ::eco_corners $::eco_base_corners
set ::eco_extraction [dict create]
foreach corner $::eco_base_corners {
  dict set ::eco_extraction $corner $corner
}
if {[info exists ::env(ECO_REVISION_LIBRARY_DIR)] && $::env(ECO_REVISION_LIBRARY_DIR) ne ""} {
  set suffix _$::env(ECO_REVISION_NAME)
  foreach corner $::eco_base_corners {
    set libs {}
    set swapped 0
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      set tail [file tail $lib]
      if {[string match sg13g2_stdcell_* $tail]} {
        set lib $::env(ECO_REVISION_LIBRARY_DIR)/$tail
        incr swapped
      } elseif {[string match jpm_bank_*.lib $tail]} {
        set lib [file rootname $lib]$suffix.lib
      }
      if {![file readable $lib]} {
        utl::error FLW 963 "corner $corner$suffix: no Liberty file $lib"
      }
      lappend libs $lib
    }
    if {$swapped != 1} {
      utl::error FLW 963 "corner $corner: $swapped standard-cell Liberty files among its libraries, not 1"
    }
    set ::env([string toupper $corner$suffix]_LIB_FILES) $libs
    lappend ::eco_corners $corner$suffix
    dict set ::eco_extraction $corner$suffix $corner
  }
  set ::env(CORNERS) $::eco_corners
  utl::info FLW 963 "corners $::eco_corners, revision $::env(ECO_REVISION_NAME) from $::env(ECO_REVISION_LIBRARY_DIR)"
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

# Extraction rewrites the wires of the nets in an order that detailed
# route can't read back (DRT-1010, non-orthogonal wire), so the routed
# database is extracted in a session of its own (ECO_STEP = extract).
if {$::env(ECO_STEP) eq "extract"} {
  eco_extract before
  exit
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# ======================================================================
# Parasitics and constraints
# ======================================================================

# The SDC is read after the parasitics, because its port budgets count
# from the mean clock arrival that they give
eco_read_parasitics before
set ::clock_tree_built 1
# ECO_SDC names another mode's constraints, such as shift at the top,
# whose hold the flow's own mode does not see
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  read_sdc $::env(JPM_ROOT)/$::env(ECO_SDC)
} else {
  read_sdc $::env(JPM_CONSTRAINTS)/implement.sdc
}
set_propagated_clock [all_clocks]
eco_timing before

# ======================================================================
# Repair
# ======================================================================

remove_fillers

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [eco_net_pins $block]

# The level's route hook adds the SRAM blockages again, with the layer
# adjustments that are not kept in the database
deleteRoutingObstructions
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Netlist edits of the level (ECO_EDIT_TCL, a list of scripts), such as
# buffers on ports that the flow left unbuffered. They must follow the
# start of the incremental route, which routes at its end only the nets
# made or changed after it: with the edits ahead of it, 8 of the 11
# clock repeater nets of the bank's first round were left without a
# route and sign-off's LVS found them open (run 12).
if {[info exists ::env(ECO_EDIT_TCL)]} {
  foreach script $::env(ECO_EDIT_TCL) {
    source $script
  }
}

# Nets that the repair changes are estimated from placement, while
# every other net keeps its extracted parasitics. With no source set,
# the changed nets would be timed without their wires (EST-0027). The
# global routes read back from the database are not complete enough to
# serve (RSZ-0074, no route to a pin).
est::set_parasitics_src placement

# On the top the nets over their slew and capacitance limits detour
# around the banks and SRAMs, at about three times the length of their
# Steiner trees. repair_design buffers along the tree, so at the
# platform's wire RC it found them within their limits and left them.
# Their buffers are sized with the wire RC raised by that factor, and
# the nets it makes are estimated again at the platform's RC before
# timing is repaired.
set detour 3.0
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  set resistance [expr {[est::wire_signal_resistance $scene] * $detour}]
  set capacitance [expr {[est::wire_signal_capacitance $scene] * $detour}]
  est::set_h_wire_signal_rc_cmd $scene $resistance $capacitance
  est::set_v_wire_signal_rc_cmd $scene $resistance $capacitance
}
repair_design
source $::env(PLATFORM_DIR)/setRC.tcl

# Every net that is new or whose pins changed, by the edits or by
# repair_design, is estimated again. A net that kept its name kept its
# extraction too, with pins that it no longer has: a clock net cut by a
# repeater then read 0.3 ns early, and hold repair missed the registers
# behind it.
dict for {name entries} [eco_net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $entries} {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}

# Buffer removal is left out: on run 11's top its first move stopped
# the incremental global route (GRT-0703, no segment to a pin)
repair_timing -setup -skip_buffer_removal -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# ======================================================================
# Placement of the new and resized cells
# ======================================================================

# Every other cell is locked, so that legalization moves only these
set added {}
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added [[$inst getMaster] getName]
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $cells_before] + [llength $added] - [llength [$block getInsts]]}]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set masters [dict create]
foreach master $added {
  dict incr masters $master
}
utl::info FLW 952 "[llength $added] cells added, $resized resized, $removed removed"
dict for {master count} $masters {
  utl::info FLW 952 "  $count x $master"
}

# ======================================================================
# Reroute
# ======================================================================

# Antenna repair must reach every net, the top's test nets too, which
# are dont_touch only for the repairs above (ODB-0373 otherwise)
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# Each net whose pins changed or moved loses its wires, and the router
# lays it again from its new guides
set pins_after [eco_net_pins $block]
set rerouted 0
dict for {name entries} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 953 "$rerouted nets to route again"

global_route -end_incremental
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Diodes wherever a net breaks the antenna rule, the routed database's
# own misses included
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)]} {
  set round 0
  while {[check_antennas] > 0 && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# With ECO_ROUTE_CHECK set, the router's checker then reads the whole
# level, as sign-off's routing check does, and the nets of any marker
# are routed again, up to three times. The reroute of release 2.0's
# bank (run 26) left three TopMetal1 spacing markers over the SRAMs,
# between four nets that the round had routed again, which the reroute's
# own report did not hold.
proc eco_route_check {name} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/eco_route_check_$name.rpt
  set die [$block getDieArea]
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report -marker_name eco_check
  set category [$block findMarkerCategory eco_check]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  set file [open $report]
  set text [read $file]
  close $file
  set markers [regexp -all -line {^violation type} $text]
  set nets [lsort -unique [regexp -all -inline {net:[^\s]+} $text]]
  utl::info FLW 992 "route check $name: $markers markers on [llength $nets] nets"
  return [list $markers [lmap net $nets {string range $net 4 end}]]
}
if {[info exists ::env(ECO_ROUTE_CHECK)] && $::env(ECO_ROUTE_CHECK) ne ""} {
  for {set pass 0} {1} {incr pass} {
    lassign [eco_route_check $pass] markers nets
    if {$markers == 0} {
      break
    }
    if {$pass == 3} {
      utl::error FLW 992 "route check: $markers markers left after three reroutes"
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 992 "route check: marker on $name, which is no net of the level"
      }
      utl::info FLW 992 "  $name routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }
}

set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
utl::info FLW 954 "$markers router markers after the reroute"

# ======================================================================
# Fill and result
# ======================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

eco_extract after
eco_read_parasitics after
eco_timing after
