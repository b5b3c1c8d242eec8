# ----------------------------------------------------------------------
# jpm.tcl    floorplan procedures shared by both levels
# ----------------------------------------------------------------------

namespace eval jpm {}

# Instances of a master, ordered by name
proc jpm::instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    utl::error FLW 901 "no instance of $master_name"
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Ports matching glob patterns, in the order the patterns are given
proc jpm::ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set names [lsort -dictionary $names]
  set found {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $names $pattern]
    if {![llength $matched]} {
      utl::error FLW 902 "no port matches $pattern"
    }
    foreach name $matched {
      if {$name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# Microns to database units and back
proc jpm::dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc jpm::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Core box in microns as {x0 y0 x1 y1}
proc jpm::core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {jpm::um $value}]
}

# Die box in microns as {x0 y0 x1 y1}
proc jpm::die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {jpm::um $value}]
}

# Spread pins evenly along a vertical die edge between y0 and y1, on a
# horizontal layer, each on a track of that layer.
proc jpm::pins_on_vertical_edge {names edge layer y0 y1} {
  set pitch 0.42
  set count [llength $names]
  lassign [jpm::die_box] die_x0 die_y0 die_x1 die_y1
  set x [expr {$edge eq "east" ? $die_x1 - 0.5 : $die_x0 + 0.5}]
  set step [expr {($y1 - $y0) / $count}]
  set index 0
  foreach name $names {
    set y [expr {$y0 + ($index + 0.5) * $step}]
    set y [expr {round($y / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size {1.0 0.30} -force_to_die_boundary
    incr index
  }
}

# Same along a horizontal die edge, on a vertical layer
proc jpm::pins_on_horizontal_edge {names edge layer x0 x1} {
  set pitch 0.48
  set count [llength $names]
  lassign [jpm::die_box] die_x0 die_y0 die_x1 die_y1
  set y [expr {$edge eq "north" ? $die_y1 - 0.5 : $die_y0 + 0.5}]
  set step [expr {($x1 - $x0) / $count}]
  set index 0
  foreach name $names {
    set x [expr {$x0 + ($index + 0.5) * $step}]
    set x [expr {round($x / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size {0.30 1.0} -force_to_die_boundary
    incr index
  }
}

# Hard placement blockage, box in microns
proc jpm::keep_out {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [jpm::dbu $x0] [jpm::dbu $y0] [jpm::dbu $x1] [jpm::dbu $y1]]
  return $blockage
}

# Soft placement blockage: buffers only, no logic
proc jpm::soft_keep_out {x0 y0 x1 y1} {
  set blockage [jpm::keep_out $x0 $y0 $x1 $y1]
  $blockage setSoft
  return $blockage
}

# Place a macro with its bounding box's lower left at x y, and fix it
proc jpm::place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Remove the part of every row that overlaps a box in microns, keeping
# the pieces either side on the site grid
proc jpm::cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set cut_x0 [jpm::dbu $x0]
  set cut_x1 [jpm::dbu $x1]
  set cut_y0 [jpm::dbu $y0]
  set cut_y1 [jpm::dbu $y1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1 || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
      continue
    }
    set site    [$row getSite]
    set width   [$site getWidth]
    set name    [$row getName]
    set orient  [$row getOrient]
    set row_x0  [$box xMin]
    set row_x1  [$box xMax]
    set row_y   [$box yMin]
    odb::dbRow_destroy $row
    set left [expr {($cut_x0 - $row_x0) / $width}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $left $width
    }
    set start [expr {$row_x0 + int(ceil(double($cut_x1 - $row_x0) / $width)) * $width}]
    set right [expr {($row_x1 - $start) / $width}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_e $site $start $row_y $orient HORIZONTAL $right $width
    }
  }
}

# Instance that drives a net, or "" for a port or an undriven net
proc jpm::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
