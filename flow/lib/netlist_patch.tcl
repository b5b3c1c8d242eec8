# ----------------------------------------------------------------------
# netlist_patch.tcl    patch netlist built into a routed database
# ----------------------------------------------------------------------

# Builds the cells of patch_cells (netlist_patch.py) as PREFIX_N, each
# input port bit on the net that INPUTS gives for it, and each output
# port bit on a new net PREFIX_NAME. Returns the output nets by port
# bit and the new instances.
proc patch_build {prefix inputs} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set nets  [dict create]

  # Ports
  set outputs [dict create]
  foreach port $::patch_ports {
    lassign $port name direction bit
    if {$direction eq "input"} {
      if {![dict exists $inputs $name]} {
        utl::error FLW 1000 "patch input $name has no net"
      }
      dict set nets $bit [dict get $inputs $name]
    } else {
      set net [odb::dbNet_create $block "${prefix}_[string map {[ _ ] {}} $name]"]
      dict set nets $bit $net
      dict set outputs $name $net
    }
  }
  if {[dict size $inputs] != [llength $::patch_ports] - [dict size $outputs]} {
    utl::error FLW 1001 "patch inputs given for ports that the patch does not have"
  }

  # Cells
  set created {}
  foreach cell $::patch_cells {
    lassign $cell master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 1002 "patch cell $master_name not in the libraries"
    }
    set inst [odb::dbInst_create $block $master "${prefix}_[llength $created]"]
    foreach {pin bit} $pins {
      if {![dict exists $nets $bit]} {
        dict set nets $bit [odb::dbNet_create $block "${prefix}_$bit"]
      }
      [$inst findITerm $pin] connect [dict get $nets $bit]
    }
    lappend created $inst
  }
  return [list $outputs $created]
}

# Puts each new instance at the mean of the placed cells and ports that
# share its signal nets, in rounds so that a cell fed only by other new
# cells follows them. Legalization comes later.
proc patch_place {insts} {
  set pending $insts
  for {set round 0} {$round < 8 && [llength $pending] > 0} {incr round} {
    set unplaced {}
    foreach inst $pending {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
            continue
          }
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found} {
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
      if {$count == 0} {
        lappend unplaced $inst
        continue
      }
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
    set pending $unplaced
  }
  if {[llength $pending] > 0} {
    utl::error FLW 1003 "[llength $pending] patch cells have no placed neighbour"
  }
}
