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

# Middles of those cells, for the coverage check (SPARE_LOGIC)
if {[info exists ::env(SPARE_LOGIC)] && $::env(SPARE_LOGIC) ne ""} {
  set logic [open $::env(SPARE_LOGIC) w]
  puts $logic "x_um,y_um"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match *decap* [$master getName]] \
        && ![string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      puts $logic [format "%.3f,%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  close $logic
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

# A field with a comma or quote is quoted, as CSV readers expect
proc csv_field {text} {
  if {[string first , $text] < 0 && [string first \" $text] < 0} {
    return $text
  }
  return "\"[string map {\" \"\"} $text]\""
}

# Pins and ports on a net other than the driver. Antenna diodes are
# left out, since the router can add one to any net.
proc net_loads {net driver} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$iterm eq $driver || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend loads "port [$bterm getName]"
  }
  return $loads
}

# Group whose tie drives a net, or none
proc tie_group {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]] \
        && [regexp {^(spare_g[0-9]+)_tie_[0-9]+$} [$inst getName] -> group]} {
      return $group
    }
  }
  return ""
}

# A spare is free while every input sits on a net of its own group's
# ties and its output reaches no load. A tie is lent out, and counted
# used, once its net reaches a pin outside its group.
set spares [open $::env(SPARE_CELLS) w]
puts $spares "level,group,instance,master,x_um,y_um,width_um,height_um,row,loads,status,inputs,drives"
set count 0
set used  0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_g[0-9]+)_} $name -> group]} {
    continue
  }
  set is_tie [string match sg13g2_tie* [[$inst getMaster] getName]]

  set inputs {}
  set loads  {}
  set drives {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net   [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        lappend inputs "[$mterm getName]=open"
      } elseif {[tie_group $net] ne $group} {
        lappend inputs "[$mterm getName]=[$net getName]"
      }
    } elseif {$net ne "NULL"} {
      lappend loads {*}[net_loads $net $iterm]
    }
  }
  foreach load $loads {
    if {!$is_tie || ![string match ${group}_* $load]} {
      lappend drives $load
    }
  }

  if {[llength $inputs] || [llength $drives]} {
    set status used
    incr used
  } elseif {$is_tie} {
    set status tie
  } else {
    set status free
  }

  set box [$inst getBBox]
  set fields [list $level $group $name [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {[$box yMax] - [$box yMin]}]] \
    [expr {([$box yMin] - [$core yMin]) / $row_height}] [llength $loads] $status [join $inputs "; "] [join $drives "; "]]
  puts $spares [join [lmap field $fields {csv_field $field}] ,]
  incr count
}
close $spares

if {$count == 0} {
  puts stderr "spare_layout: $::env(SPARE_DB) holds no spare_g* cell"
  exit 1
}
puts "spare_layout: $level, $count spare cells, $used used, $cells standard cells of its own logic"
