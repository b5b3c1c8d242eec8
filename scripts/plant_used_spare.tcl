# ----------------------------------------------------------------------
# plant_used_spare.tcl    used spares in a database copy, for fault runs
# ----------------------------------------------------------------------

# Four cells of one group are taken, each in its own way, so that the
# used test must look at every input and at the output. The copy goes
# to SPARE_FAULT_DB, and SPARE_FAULT_LIST gets the group's middle, the
# instances taken and the tie lent. The edits are logical only and leave the wires
# as they were.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set group $::env(SPARE_FAULT_GROUP)
set other $::env(SPARE_FAULT_OTHER)

# The spares other than the flops are dont_touch, which a fix clears
# on the cell it takes
proc spare_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "no instance $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      utl::error FLW 962 "$name drives a net already, so choose another group"
    }
  }
  $inst setDoNotTouch 0
  return $inst
}

# ======================================================================
# Group middle
# ======================================================================

set sum_x 0
set sum_y 0
set members 0
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr members
  }
}
if {!$members} {
  utl::error FLW 962 "no cell of $group"
}
set middle_x [expr {$sum_x / $members}]
set middle_y [expr {$sum_y / $members}]

# ======================================================================
# Design nets nearby
# ======================================================================

# Signal nets driven by a logic cell near the group, each with a load on
# a logic cell that can be moved, nearest first
set nearby {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend nearby [list [expr {abs($x - $middle_x) + abs($y - $middle_y)}] $inst]
}

set nets  {}
set loads {}
foreach entry [lsort -integer -index 0 $nearby] {
  set inst [lindex $entry 1]
  foreach iterm [$inst getITerms] {
    if {[llength $nets] == 2} {
      break
    }
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $nets} {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load isInputSignal] && [[$load_inst getMaster] getType] eq "CORE" \
          && ![string match spare_* [$load_inst getName]]} {
        lappend nets [$net getName]
        lappend loads $load
        break
      }
    }
  }
  if {[llength $nets] == 2} {
    break
  }
}
if {[llength $nets] < 2} {
  utl::error FLW 962 "no two design nets near $group"
}
lassign $nets first_name second_name
set first_net  [$block findNet $first_name]
lassign $loads first_load second_load

# ======================================================================
# Edits
# ======================================================================

# Inverter inserted ahead of a load of the first net
set inverter [spare_inst ${group}_inv_0]
set fix_net  [odb::dbNet_create $block ${group}_fix_0]
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $first_net
[$inverter findITerm Y] connect $fix_net
$first_load disconnect
$first_load connect $fix_net

# One input on the first net, output open
set nand [spare_inst ${group}_nand2_0]
[$nand findITerm B] disconnect
[$nand findITerm B] connect $first_net

# Inputs tied, output driving a load of the second net
set nor     [spare_inst ${group}_nor2_0]
set fix_net [odb::dbNet_create $block ${group}_fix_1]
[$nor findITerm Y] connect $fix_net
$second_load disconnect
$second_load connect $fix_net

# Input on another group's tie
set buffer   [spare_inst ${group}_buf_0]
set tie_net  [$block findNet ${other}_low_0]
if {$tie_net eq "NULL"} {
  utl::error FLW 962 "no net ${other}_low_0"
}
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $tie_net

write_db $::env(SPARE_FAULT_DB)

set taken [lmap inst [list $inverter $nand $nor $buffer] {$inst getName}]
set list [open $::env(SPARE_FAULT_LIST) w]
puts $list [format "%.2f %.2f" [expr {double($middle_x) / $dbu}] [expr {double($middle_y) / $dbu}]]
puts $list $taken
puts $list ${other}_tie_0
close $list
puts "planted: [join $taken ", "] used, on $first_name, $second_name and ${other}_low_0, in $::env(SPARE_FAULT_DB)"
