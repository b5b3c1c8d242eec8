# ----------------------------------------------------------------------
# spare_layout.tcl    spare cells and outline of a final database
# ----------------------------------------------------------------------

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set level [$block getName]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [format "%.2f" [expr {double($value) / $dbu}]]
}

# A box as a JSON list in microns
proc box_list {box} {
  return "\[[join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] {, }]\]"
}

# ======================================================================
# Outline
# ======================================================================

# Standard cells of the level's own logic, as the spare script counts
# them, so that the share of spares can be given
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match *decap* [$master getName]] \
      && ![string match spare_* [$inst getName]]} {
    incr cells
  }
}

set rows [lmap row [$block getRows] {box_list [$row getBBox]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros "\"[$inst getName]\": [box_list [$inst getBBox]]"
  }
}
set outline [open $::env(SPARE_OUTLINE) w]
puts $outline "\{\"level\": \"$level\", \"cells\": $cells,"
puts $outline " \"die\": [box_list [$block getDieArea]], \"core\": [box_list [$block getCoreArea]],"
puts $outline " \"macros\": \{[join $macros ", "]\},"
puts $outline " \"rows\": \[[join $rows ", "]\]\}"
close $outline

# ======================================================================
# Spare cells
# ======================================================================

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# An output that reaches no other pin and no port is free for a fix
set spares [open $::env(SPARE_CELLS) w]
puts $spares "level,group,instance,master,x_um,y_um,width_um,height_um,row,loads"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_g[0-9]+)_} $name -> group]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  set box [$inst getBBox]
  puts $spares [join [list $level $group $name [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {[$box yMax] - [$box yMin]}]] \
    [expr {([$box yMin] - [$core yMin]) / $row_height}] $loads] ,]
  incr count
}
close $spares

if {$count == 0} {
  puts stderr "spare_layout: $::env(SPARE_DB) holds no spare_g* cell"
  exit 1
}
puts "spare_layout: $level, $count spare cells, $cells standard cells of its own logic"
