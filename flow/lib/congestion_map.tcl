# ----------------------------------------------------------------------
# congestion_map.tcl    global route usage per gcell, as a table
# ----------------------------------------------------------------------

# Run through the ORFS 'run' target with JPM_STAGE (a global routed
# database) and JPM_MAP (the table written). One line a gcell: its box
# in microns, then usage and capacity of the horizontal and of the
# vertical routing layers together.
read_db $::env(RESULTS_DIR)/$::env(JPM_STAGE).odb

set block [ord::get_db_block]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 960 "$::env(JPM_STAGE) holds no global route usage"
}
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} {
    lappend layers $layer
  }
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die_x1 [[$block getDieArea] xMax]
set die_y1 [[$block getDieArea] yMax]

set file [open $::env(JPM_MAP) w]
puts $file "x0 y0 x1 y1 h_usage h_capacity v_usage v_capacity"
for {set i 0} {$i < [llength $xs]} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : $die_x1}]
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : $die_y1}]
    set usage    {horizontal 0 vertical 0}
    set capacity {horizontal 0 vertical 0}
    foreach layer $layers {
      set direction [string tolower [$layer getDirection]]
      dict set usage    $direction [expr {[dict get $usage $direction] + [$grid getUsage $layer $i $j]}]
      dict set capacity $direction [expr {[dict get $capacity $direction] + [$grid getCapacity $layer $i $j]}]
    }
    puts $file [format "%d %d %d %d %.0f %.0f %.0f %.0f" $x0 $y0 $x1 $y1 \
      [dict get $usage horizontal] [dict get $capacity horizontal] \
      [dict get $usage vertical] [dict get $capacity vertical]]
  }
}
close $file
