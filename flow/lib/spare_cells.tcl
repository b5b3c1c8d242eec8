# ----------------------------------------------------------------------
# spare_cells.tcl    spare cell groups in free sites
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/jpm.tcl

namespace eval spare {
  variable segments {}
  variable by_row
  variable taken
  variable free
  variable row_height
  variable core_y
  variable tile
  variable radius
  variable allowance 0
  variable tiles
  variable best
  variable open
  variable candidates {}
  array unset by_row
  array unset taken
  array unset free
  array unset tiles
  array unset best
  array unset open
}

# ======================================================================
# Procedures
# ======================================================================

proc spare::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Marks sites x0 to x1 (database units) of every row segment between
# y0 and y1 as taken
proc spare::take {x0 y0 x1 y1} {
  variable by_row
  variable taken
  variable row_height
  variable core_y
  set first [expr {max(0, ($y0 - $core_y) / $row_height)}]
  set last  [expr {($y1 - $core_y + $row_height - 1) / $row_height}]
  for {set row $first} {$row < $last} {incr row} {
    if {![info exists by_row($row)]} {
      continue
    }
    foreach segment $by_row($row) {
      lassign $segment index row y x site_width sites
      set start [expr {max(0, ($x0 - $x) / $site_width)}]
      set end   [expr {min($sites, ($x1 - $x + $site_width - 1) / $site_width)}]
      if {$start < $end} {
        lappend taken($index) [list $start $end]
      }
    }
  }
}

# Free site intervals of each segment from what is taken
proc spare::free_intervals {} {
  variable segments
  variable taken
  variable free
  foreach segment $segments {
    lassign $segment index row y x site_width sites
    set intervals {}
    set next 0
    if {[info exists taken($index)]} {
      foreach interval [lsort -integer -index 0 $taken($index)] {
        lassign $interval first last
        if {$first > $next} {
          lappend intervals [list $next $first]
        }
        set next [expr {max($next, $last)}]
      }
    }
    if {$next < $sites} {
      lappend intervals [list $next $sites]
    }
    set free($index) $intervals
  }
}

# The free place nearest to x, y (database units) for a cell of width
# sites, in rows first to last. Returns {segment site cost} or {}.
proc spare::nearest {x y width first last} {
  variable segments
  variable free
  variable row_height
  set best {}
  set best_cost inf
  set order {}
  foreach segment $segments {
    lassign $segment index row segment_y
    if {$row >= $first && $row <= $last} {
      lappend order [list [expr {abs($segment_y + $row_height / 2 - $y)}] $segment]
    }
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry distance_y segment
    if {$distance_y >= $best_cost} {
      break
    }
    lassign $segment index row segment_y segment_x site_width
    set wanted [expr {round(double($x - $segment_x) / $site_width - $width / 2.0)}]
    foreach interval $free($index) {
      lassign $interval start end
      if {$end - $start < $width} {
        continue
      }
      set site [expr {min(max($wanted, $start), $end - $width)}]
      set center [expr {$segment_x + ($site + $width / 2.0) * $site_width}]
      set cost [expr {abs($center - $x) + $distance_y}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $segment $site $cost]
      }
    }
  }
  return $best
}

# Free sites, and gaps of at least wide sites, of rows first to last
# between x0 and x1 (database units)
proc spare::capacity {x0 x1 first last wide} {
  variable by_row
  variable free
  set sites 0
  set gaps 0
  for {set row $first} {$row <= $last} {incr row} {
    if {![info exists by_row($row)]} {
      continue
    }
    foreach segment $by_row($row) {
      lassign $segment index row_index y x site_width
      set start_site [expr {($x0 - $x) / $site_width}]
      set end_site   [expr {($x1 - $x) / $site_width}]
      foreach interval $free($index) {
        lassign $interval start end
        if {$start >= $end_site} {
          break
        }
        set length [expr {min($end, $end_site) - max($start, $start_site)}]
        if {$length > 0} {
          incr sites $length
          if {$length >= $wide} {
            incr gaps
          }
        }
      }
    }
  }
  return [list $sites $gaps]
}

# Places inst in the free place nearest to x, y within rows first to
# last, in the row's orientation, and takes its sites
proc spare::place {inst x y first last} {
  variable free
  set master [$inst getMaster]
  set place [spare::nearest $x $y [expr {[$master getWidth] / [[$master getSite] getWidth]}] $first $last]
  if {![llength $place]} {
    utl::error FLW 985 "spare cells: no free site for [$inst getName] in rows $first to $last"
  }
  lassign $place segment site
  lassign $segment index row segment_y segment_x site_width sites orientation
  set width [expr {[$master getWidth] / $site_width}]
  $inst setOrient $orientation
  $inst setLocation [expr {$segment_x + $site * $site_width}] $segment_y
  $inst setPlacementStatus PLACED

  set intervals {}
  foreach interval $free($index) {
    lassign $interval start end
    if {$site >= $start && $site + $width <= $end} {
      if {$site > $start} {
        lappend intervals [list $start $site]
      }
      if {$site + $width < $end} {
        lappend intervals [list [expr {$site + $width}] $end]
      }
    } else {
      lappend intervals $interval
    }
  }
  set free($index) $intervals
  return $row
}

# The place nearest x, y and at most reach off (database units) whose
# window holds the group half as large again and a gap for each flop, as
# {x y row first last} with the run of rows that holds it, or {}
proc spare::room {x y reach runs group_sites flops flop_sites} {
  variable core_y
  variable row_height
  set window [jpm::dbu 25]
  set step [jpm::dbu 8]
  set candidates {}
  foreach run $runs {
    lassign $run first last
    for {set row $first} {$row <= $last} {incr row} {
      set row_y [expr {$core_y + $row * $row_height + $row_height / 2}]
      if {abs($row_y - $y) > $reach} {
        continue
      }
      for {set offset [expr {-$reach}]} {$offset <= $reach} {incr offset $step} {
        lappend candidates [list [expr {abs($offset) + abs($row_y - $y)}] [expr {$x + $offset}] $row_y $row $first $last]
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost target_x target_y row first last
    lassign [spare::capacity [expr {$target_x - $window}] [expr {$target_x + $window}] \
      [expr {max($first, $row - 2)}] [expr {min($last, $row + 2)}] $flop_sites] sites gaps
    if {$sites >= 1.5 * $group_sites && $gaps >= $flops} {
      return [list $target_x $target_y $row $first $last]
    }
  }
  return {}
}

# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

# A tile's distance to a group is the Manhattan distance from the tile's
# centre to the farthest of the group's nearest NAND2, NOR2, inverter
# and flop, each taken at its middle. Lowers the best distance of every
# tile to that of the group just placed.
proc spare::cover_add {members} {
  variable radius
  variable allowance
  variable tiles
  variable best
  variable open
  set kinds [dict create]
  set box_x0 inf
  set box_y0 inf
  set box_x1 -inf
  set box_y1 -inf
  foreach inst $members {
    set box [$inst getBBox]
    set box_x0 [expr {min($box_x0, [$box xMin])}]
    set box_y0 [expr {min($box_y0, [$box yMin])}]
    set box_x1 [expr {max($box_x1, [$box xMax])}]
    set box_y1 [expr {max($box_y1, [$box yMax])}]
    if {[regexp {_(nand2|nor2|inv|flop)_[0-9]+$} [$inst getName] -> kind]} {
      dict lappend kinds $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[dict size $kinds] < 4} {
    utl::error FLW 991 "spare cells: a group lacks one of the NAND2, NOR2, inverter and flop"
  }

  # The greedy search reaches less far by the widest group so far
  set middle_x [expr {($box_x0 + $box_x1) / 2}]
  set middle_y [expr {($box_y0 + $box_y1) / 2}]
  dict for {kind places} $kinds {
    foreach place $places {
      lassign $place x y
      set allowance [expr {max($allowance, abs($x - $middle_x) + abs($y - $middle_y))}]
    }
  }

  foreach key [array names tiles] {
    lassign $tiles($key) tile_x tile_y
    set distance 0
    dict for {kind places} $kinds {
      set nearest inf
      foreach place $places {
        lassign $place x y
        set nearest [expr {min($nearest, abs($x - $tile_x) + abs($y - $tile_y))}]
      }
      set distance [expr {max($distance, $nearest)}]
    }
    if {$distance < $best($key)} {
      set best($key) $distance
      if {$distance <= $radius} {
        unset -nocomplain open($key)
      }
    }
  }
}

# The candidate with room for a group that reaches the most tiles still
# open, as its centre {x y}, or {} once every tile is covered or no
# candidate near an open tile has room. A candidate without room is
# dropped for good, since room only shrinks.
proc spare::cover_pick {reach runs group_sites flops flop_sites} {
  variable tile
  variable radius
  variable allowance
  variable open
  variable candidates
  if {![array size open]} {
    return {}
  }

  set span [expr {max(0, ($radius - $allowance) / $tile)}]
  set counted {}
  foreach candidate $candidates {
    lassign $candidate column row
    set count 0
    for {set offset_x [expr {-$span}]} {$offset_x <= $span} {incr offset_x} {
      set height [expr {$span - abs($offset_x)}]
      for {set offset_y [expr {-$height}]} {$offset_y <= $height} {incr offset_y} {
        if {[info exists open([expr {$column + $offset_x}],[expr {$row + $offset_y}])]} {
          incr count
        }
      }
    }
    if {$count} {
      lappend counted [list $count $candidate]
    }
  }

  foreach entry [lsort -integer -decreasing -index 0 $counted] {
    set candidate [lindex $entry 1]
    set candidates [lsearch -all -inline -not -exact $candidates $candidate]
    lassign $candidate column row x y
    if {[llength [spare::room $x $y $reach $runs $group_sites $flops $flop_sites]]} {
      return [list $x $y]
    }
  }
  return {}
}

# ======================================================================
# Level and settings
# ======================================================================

set block [ord::get_db_block]
set level [$block getName]

# Logic that a fix is likely to touch, by instance name prefix
set near_default [dict create \
  jpm_bank {u_ctrl u_lane} \
  jpm_top  {u_regs u_ingest u_drain u_scoreboard}]
set near    [spare::setting SPARE_NEAR [expr {[dict exists $near_default $level] ? [dict get $near_default $level] : ""}]]
set percent [spare::setting SPARE_PERCENT 1.5]
set pitch   [jpm::dbu [spare::setting SPARE_PITCH 100]]
set margin  [spare::setting SPARE_SLACK_MARGIN 0.05]

# One group: each entry is a kind, its master and how many
set group_cells {
  flop  sg13g2_sdfrbpq_1 2
  mux2  sg13g2_mux2_1    1
  a22oi sg13g2_a22oi_1   1
  a21oi sg13g2_a21oi_1   1
  nand2 sg13g2_nand2_1   2
  nor2  sg13g2_nor2_1    2
  inv   sg13g2_inv_1     2
  buf   sg13g2_buf_2     1
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
if {![llength $near]} {
  utl::error FLW 984 "spare cells: no unit of $level named to place spares near (SPARE_NEAR)"
}

# Liberty's fanout limit of 8 holds for tie cells too
set tie_fanout 8

# ======================================================================
# Cell count
# ======================================================================

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    utl::error FLW 980 "spare cells: [$inst getName] is a filler, fillers must be removed first"
  }
  if {[$master getType] eq "CORE" && ![string match *decap* [$master getName]]} {
    incr cells
  }
}

# Inputs, size in cells and sites, and the widest cell of one group
set inputs 0
set widest_inputs 0
set group_size 0
set group_sites 0
set flop_sites 0
set flops 0
foreach {kind master_name count} $group_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 984 "spare cells: no master $master_name"
  }
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs $count
      incr pins
    }
  }
  set widest_inputs [expr {max($widest_inputs, $pins)}]
  set width [expr {[$master getWidth] / [[$master getSite] getWidth]}]
  incr group_size $count
  incr group_sites [expr {$count * $width}]
  if {$kind eq "flop"} {
    set flops $count
    set flop_sites $width
  }
}
# No two inputs of one cell share a tie. Where they did, the router
# joined one to the other through the cell's own pin shape, and the
# extraction left it off the net's RC tree (three bank tie nets read as
# partially extracted at sign-off).
set ties_per_group [expr {max(($inputs + $tie_fanout - 1) / $tie_fanout, $widest_inputs)}]
incr group_size $ties_per_group
incr group_sites [expr {$ties_per_group * [$tie_master getWidth] / [[$tie_master getSite] getWidth]}]
set groups [expr {max(1, round($cells * $percent / 100.0 / $group_size))}]
utl::info FLW 981 [format "spare cells: %s has %d standard cells without fillers, taps, decaps and antenna diodes, %d groups of %d make %d spares (%.2f%%)" \
  $level $cells $groups $group_size [expr {$groups * $group_size}] [expr {100.0 * $groups * $group_size / $cells}]]

# ======================================================================
# Reserved room
# ======================================================================

# SPARE_RESERVE lists boxes (x0 y0 x1 y1 in um) that the floorplan held
# free with placement blockages, where the logic is too dense for a
# group after routing. The blockages go, and each box gets a group of
# its own on its own rows, since it moves no placed cell.
set reserved {}
foreach {x0 y0 x1 y1} [spare::setting SPARE_RESERVE ""] {
  set box [list [jpm::dbu $x0] [jpm::dbu $y0] [jpm::dbu $x1] [jpm::dbu $y1]]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] eq $box} {
      odb::dbBlockage_destroy $blockage
      set found 1
      break
    }
  }
  if {!$found} {
    utl::error FLW 979 "spare cells: no placement blockage at the reserved box $x0 $y0 $x1 $y1 um"
  }
  lappend reserved $box
}

# ======================================================================
# Rows and free sites
# ======================================================================

set core [$block getCoreArea]
set spare::core_y [$core yMin]
set spare::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_width [[$row getSite] getWidth]
  set row_index [expr {($y - [$core yMin]) / $spare::row_height}]
  set segment [list $index $row_index $y $x $site_width [$row getSiteCount] [$row getOrient]]
  lappend spare::segments $segment
  lappend spare::by_row($row_index) $segment
  incr index
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  spare::take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    spare::take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    spare::take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
spare::free_intervals

# ======================================================================
# Rows kept clear
# ======================================================================

# Rows that hold a cell of a path within the margin of zero slack,
# setup or hold, at any corner. Spare groups, their ties and their tie
# wires stay off them, so that no such path gains coupling or a detour.
# A path counts from its launch register, without the clock tree. In
# an ECO round that also reads another Liberty revision (eco.tcl), the
# rows follow the platform's corners, which sign-off reads; the round's
# repair, after these edits, mends the other revision's corners.
set path_count 0
set path_cells [dict create]
set scenes [expr {[info exists ::eco_base_corners] ? $::eco_base_corners : [sta::scenes]}]
foreach scene $scenes {
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -scenes [sta::find_scene $scene] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin]
    incr path_count [llength $ends]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
          dict set path_cells [[$iterm getInst] getName] [$iterm getInst]
        }
        if {[get_property $pin is_register_clock]} {
          break
        }
      }
    }
  }
}

set clear_rows [dict create]
dict for {name inst} $path_cells {
  dict incr clear_rows [expr {([[$inst getBBox] yMin] - [$core yMin]) / $spare::row_height}]
}
utl::info FLW 982 "spare cells: [dict size $clear_rows] rows kept clear, set by $path_count paths within $margin ns of zero and their [dict size $path_cells] cells"
foreach row [lsort -integer [dict keys $clear_rows]] {
  utl::info FLW 982 [format "  row %3d at y %8.2f um, %d cells" $row \
    [jpm::um [expr {[$core yMin] + $row * $spare::row_height}]] [dict get $clear_rows $row]]
}

# ======================================================================
# Grid
# ======================================================================

# The core is cut into square tiles of the pitch, and each named unit
# ranks the tiles by how many of its cells they hold. The units take
# turns to claim their best tile still free. Where the units' tiles run
# out before every group has one, the pitch is halved.
while {1} {
  set columns [expr {([$core xMax] - [$core xMin] + $pitch - 1) / $pitch}]
  set tiles [dict create]
  foreach prefix $near {
    set counts [dict create]
    foreach inst [$block getInsts] {
      if {[string match "${prefix}\[./\]*" [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        lassign [$inst getLocation] x y
        dict incr counts [expr {(($y - [$core yMin]) / $pitch) * $columns + ($x - [$core xMin]) / $pitch}]
      }
    }
    if {![dict size $counts]} {
      utl::error FLW 984 "spare cells: no cell of $prefix in $level"
    }
    set ranked {}
    dict for {tile count} $counts {
      lappend ranked [list $tile $count]
    }
    dict set tiles $prefix [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $ranked]]
  }

  set chosen {}
  while {[llength $chosen] < $groups} {
    set claimed 0
    foreach prefix $near {
      if {[llength $chosen] == $groups} {
        break
      }
      set ranked [dict get $tiles $prefix]
      while {[llength $ranked]} {
        set tile [lindex $ranked 0 0]
        set ranked [lrange $ranked 1 end]
        if {[lsearch -exact -index 0 $chosen $tile] < 0} {
          lappend chosen [list $tile $prefix]
          set claimed 1
          break
        }
      }
      dict set tiles $prefix $ranked
    }
    if {!$claimed} {
      break
    }
  }
  if {[llength $chosen] == $groups} {
    break
  }
  if {$pitch < [jpm::dbu 20]} {
    utl::error FLW 984 "spare cells: the cells of [join $near ", "] lie in too few places for $groups groups"
  }
  set pitch [expr {$pitch / 2}]
}
utl::info FLW 983 [format "spare cells: grid pitch %.1f um, groups near %s" [jpm::um $pitch] [join $near ", "]]

# ======================================================================
# Coverage
# ======================================================================

# With SPARE_COVER_UM set, groups are added after those near the named
# units until every standard cell lies within that distance of a group.
# The cells are binned into tiles of 10 um and each tile is measured
# from its centre.
set cover [spare::setting SPARE_COVER_UM ""]
if {$cover ne ""} {
  set spare::radius [jpm::dbu $cover]
  set spare::tile [jpm::dbu 10]
  set blocks [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match *decap* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $spare::tile}]
    set row    [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $spare::tile}]
    if {![info exists spare::tiles($column,$row)]} {
      set spare::tiles($column,$row) [list [expr {[$core xMin] + $column * $spare::tile + $spare::tile / 2}] \
        [expr {[$core yMin] + $row * $spare::tile + $spare::tile / 2}]]
      set spare::best($column,$row) inf
      set spare::open($column,$row) 1
      dict set blocks [list [expr {$column / 2 * 2}] [expr {$row / 2 * 2}]] 1
    }
  }

  # Candidate places, every other tile centre near the logic
  foreach candidate [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $blocks]]] {
    lassign $candidate column row
    lappend spare::candidates [list $column $row \
      [expr {[$core xMin] + $column * $spare::tile + $spare::tile / 2}] \
      [expr {[$core yMin] + $row * $spare::tile + $spare::tile / 2}]]
  }
  utl::info FLW 989 [format "spare cells: cover every standard cell within %s um (Manhattan), %d tiles of %.0f um, %d candidate places" \
    $cover [array size spare::tiles] [jpm::um $spare::tile] [llength $spare::candidates]]
}

# ======================================================================
# Groups
# ======================================================================

# Runs of rows between kept-clear rows that are tall enough for a group
set row_count [expr {([$core yMax] - [$core yMin]) / $spare::row_height}]
set min_rows [spare::setting SPARE_MIN_ROWS 4]
set runs {}
set first 0
for {set row 0} {$row <= $row_count} {incr row} {
  if {$row == $row_count || [dict exists $clear_rows $row]} {
    if {$row - $first >= $min_rows} {
      lappend runs [list $first [expr {$row - 1}]]
    }
    set first [expr {$row + 1}]
  }
}

set csv [open $::env(REPORTS_DIR)/spare_cells.csv w]
puts $csv "level,group,instance,master,x_um,y_um,row"

set group 0
set placed 0
set held {}

# Grid points of the groups near the named units, then with coverage
# asked for, one candidate place at a time until every tile is covered
#
# The reserved boxes come first. A box on rows that no near-critical
# path keeps clear is open to the grid groups too, and in run 26's
# first try three grid groups filled the box beside the lane's pins
# before its own group came to it (FLW-0988).
set targets {}
foreach box $reserved {
  lassign $box x0 y0 x1 y1
  set first [expr {($y0 - [$core yMin] + $spare::row_height - 1) / $spare::row_height}]
  set last  [expr {($y1 - [$core yMin]) / $spare::row_height - 1}]
  lappend targets [list reserve [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [jpm::dbu 8] [list [list $first $last]]]
}
foreach entry [lsort -integer -index 0 $chosen] {
  lassign $entry tile prefix
  lappend targets [list $prefix \
    [expr {min([$core xMin] + ($tile % $columns) * $pitch + $pitch / 2, [$core xMax])}] \
    [expr {min([$core yMin] + ($tile / $columns) * $pitch + $pitch / 2, [$core yMax])}] \
    [expr {3 * $pitch}]]
}
set cover_groups 0
while {1} {
  if {![llength $targets]} {
    if {$cover eq ""} {
      break
    }
    set cover_reach [jpm::dbu 24]
    set place [spare::cover_pick $cover_reach $runs $group_sites $flops $flop_sites]
    if {![llength $place]} {
      break
    }
    lappend targets [list cover {*}$place $cover_reach]
  }
  set targets [lassign $targets target]
  lassign $target prefix x y reach target_runs
  if {$target_runs eq ""} {
    set target_runs $runs
  }
  set name [format "spare_g%02d" $group]

  # The group's middle is the place nearest the grid point, up to three
  # pitches off, whose window of 50 um by five rows has room for the
  # group half as large again, with a gap for each flop. Without it a
  # group near the bank's dense north edge spread over 100 um and mixed
  # with its neighbours. A coverage group looks 24 um off at most. The
  # group keeps to the run of rows that holds its middle, so that no tie
  # wire crosses a kept-clear row.
  set room [spare::room $x $y $reach $target_runs $group_sites $flops $flop_sites]
  if {![llength $room]} {
    utl::error FLW 988 "spare cells: no room for $name within [jpm::um $reach] um of its grid point"
  }
  lassign $room target_x target_y row first last

  # Logic cells, largest first, then one tie a chunk of inputs. Each
  # cell after the first goes nearest the middle of those placed.
  set members {}
  set rows {}
  foreach {kind master_name count} $group_cells {
    set master [[ord::get_db] findMaster $master_name]
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$number]
      lappend rows [spare::place $inst $target_x $target_y $first $last]
      lappend members $inst
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set box [$member getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      }
      set target_x [expr {$sum_x / [llength $members]}]
      set target_y [expr {$sum_y / [llength $members]}]
    }
  }

  set loads {}
  foreach inst $members {
    lassign [$inst getLocation] load_x load_y
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend loads [list $load_y $load_x $iterm]
      }
    }
  }
  # Every input is held low, the flops' RESET_B and CLK too. The flops
  # then hold a known 0 from power-up without a clock edge, so gate
  # simulation shows no unknown and equivalence sees a constant.
  # A cell's pins come together in the sorted list, so dealing the
  # loads out in turn gives each of them a tie of its own
  set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
  for {set number 0} {$number < $ties_per_group} {incr number} {
    set chunk {}
    for {set index $number} {$index < [llength $loads]} {incr index $ties_per_group} {
      lappend chunk [lindex $loads $index]
    }
    set sum_x 0
    set sum_y 0
    foreach load $chunk {
      set sum_y [expr {$sum_y + [lindex $load 0]}]
      set sum_x [expr {$sum_x + [lindex $load 1]}]
    }
    set tie [odb::dbInst_create $block $tie_master ${name}_tie_$number]
    lappend rows [spare::place $tie [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}] $first $last]
    lappend members $tie
    set net [odb::dbNet_create $block ${name}_low_$number]
    $net setSigType SIGNAL
    [$tie findITerm L_LO] connect $net
    foreach load $chunk {
      [lindex $load 2] connect $net
    }
  }

  foreach inst $members {
    if {![string match *_flop_* [$inst getName]]} {
      lappend held $inst
    }
  }

  set box_x0 inf
  set box_y0 inf
  set box_x1 0
  set box_y1 0
  foreach inst $members {
    set box [$inst getBBox]
    set box_x0 [expr {min($box_x0, [$box xMin])}]
    set box_y0 [expr {min($box_y0, [$box yMin])}]
    set box_x1 [expr {max($box_x1, [$box xMax])}]
    set box_y1 [expr {max($box_y1, [$box yMax])}]
    lassign [$inst getLocation] inst_x inst_y
    puts $csv [format "%s,%s,%s,%s,%.2f,%.2f,%d" $level $name [$inst getName] [[$inst getMaster] getName] \
      [jpm::um $inst_x] [jpm::um $inst_y] [expr {($inst_y - [$core yMin]) / $spare::row_height}]]
  }
  utl::info FLW 986 [format "%s near %-12s grid (%7.1f, %7.1f) um, box (%7.1f, %7.1f)-(%7.1f, %7.1f) um, rows %d-%d, %d cells" \
    $name $prefix [jpm::um $x] [jpm::um $y] [jpm::um $box_x0] [jpm::um $box_y0] [jpm::um $box_x1] [jpm::um $box_y1] \
    [tcl::mathfunc::min {*}$rows] [tcl::mathfunc::max {*}$rows] [llength $members]]
  incr placed [llength $members]
  incr group
  if {$cover ne ""} {
    spare::cover_add $members
    if {$prefix eq "cover"} {
      incr cover_groups
    }
  }
}
close $csv

# Supplies first, since global_connect skips a dont_touch cell (ODB-0383).
# The flops stay free of dont_touch, which would stop any later step
# that reconnects a register pin (ODB-0370).
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

utl::info FLW 987 [format "spare cells: %d groups, %d cells placed in free sites, %.2f%% of %d, %d rows kept clear" \
  $group $placed [expr {100.0 * $placed / $cells}] $cells [dict size $clear_rows]]

if {$cover ne ""} {
  set worst -1
  foreach key [lsort [array names spare::best]] {
    if {$spare::best($key) > $worst} {
      set worst $spare::best($key)
      set worst_key $key
    }
  }
  lassign $spare::tiles($worst_key) x y
  utl::info FLW 989 [format "spare cells: %d groups added for coverage, worst tile %.1f um from a group at (%.1f, %.1f) um, limit %s um" \
    $cover_groups [jpm::um $worst] [jpm::um $x] [jpm::um $y] $cover]

  # The ECO goes on without full coverage, which make spare_coverage
  # then reports as a failure of the level
  if {[array size spare::open]} {
    utl::warn FLW 990 [format "spare cells: %d tiles stay over %s um from a group, since no place near them has room for one" \
      [array size spare::open] $cover]
  }
}
