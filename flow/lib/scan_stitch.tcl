# ----------------------------------------------------------------------
# scan_stitch.tcl    scan chains stitched by location
# ----------------------------------------------------------------------

namespace eval scan {}

# ======================================================================
# Netlist queries
# ======================================================================

proc scan::iterm {inst pin} {
  set found [$inst findITerm $pin]
  if {$found eq "NULL"} {
    utl::error FLW 930 "[$inst getName] has no pin $pin"
  }
  return $found
}

proc scan::is_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc scan::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock root of a register: the clock port that its clock pin
# traces back to through buffers, inverters, gates and the test clock
# muxes (by their functional input).
proc scan::clock_root {inst} {
  set net [[scan::iterm $inst CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set net [[$driver findITerm A0] getNet]
    } else {
      return [$driver getName]
    }
  }
  utl::error FLW 931 "clock of [$inst getName] does not trace to a root"
}

# The register that a register's output feeds alone, in its own domain:
# such pairs (a synchronizer's stages, pipeline taps) stay adjacent.
proc scan::sole_successor {inst roots} {
  set net [[scan::iterm $inst Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {![scan::is_flop $next] || [[$load getMTerm] getName] ne "D"} {
    return ""
  }
  if {[dict get $roots $next] ne [dict get $roots $inst]} {
    return ""
  }
  return $next
}

# ======================================================================
# Units and order
# ======================================================================

# Registers grouped into units that must stay in sequence, each unit a
# list of instances, with its domain and centre.
proc scan::units {flops} {
  set roots [dict create]
  foreach flop $flops {
    dict set roots $flop [scan::clock_root $flop]
  }
  set next [dict create]
  set has_previous [dict create]
  foreach flop $flops {
    set successor [scan::sole_successor $flop $roots]
    if {$successor ne "" && ![dict exists $has_previous $successor]} {
      dict set next $flop $successor
      dict set has_previous $successor 1
    }
  }
  set units {}
  set taken [dict create]
  foreach flop $flops {
    if {[dict exists $has_previous $flop] || [dict exists $taken $flop]} {
      continue
    }
    set members {}
    set member $flop
    while {$member ne "" && ![dict exists $taken $member]} {
      lappend members $member
      dict set taken $member 1
      set member [expr {[dict exists $next $member] ? [dict get $next $member] : ""}]
    }
    lassign [scan::centre [lindex $members 0]] x y
    lappend units [list $members [dict get $roots $flop] $x $y]
  }
  # A closed ring of sole successors has no head; open it anywhere
  foreach flop $flops {
    if {![dict exists $taken $flop]} {
      dict set taken $flop 1
      lassign [scan::centre $flop] x y
      lappend units [list [list $flop] [dict get $roots $flop] $x $y]
    }
  }
  return $units
}

# Order units on a loop that leaves and returns to one point: sectors
# of angle round the point, walked outward and inward in turn.
proc scan::loop_order {units x0 y0} {
  set count [llength $units]
  set sectors [expr {max(2, 2 * int(sqrt($count / 8.0)))}]
  set keyed {}
  foreach unit $units {
    lassign $unit members root x y
    set angle  [expr {atan2($y - $y0, $x - $x0)}]
    set radius [expr {hypot($x - $x0, $y - $y0)}]
    lappend keyed [list $angle $radius $unit]
  }
  set keyed [lsort -real -index 0 $keyed]
  set ordered {}
  set per_sector [expr {double($count) / $sectors}]
  for {set sector 0} {$sector < $sectors} {incr sector} {
    set first [expr {int(round($sector * $per_sector))}]
    set last  [expr {int(round(($sector + 1) * $per_sector)) - 1}]
    set slice [lsort -real -index 1 [lrange $keyed $first $last]]
    if {$sector % 2} {
      set slice [lreverse $slice]
    }
    foreach item $slice {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

# Order units on a path from one point to another: bands across the
# path, walked side to side in turn.
proc scan::path_order {units x0 y0 x1 y1} {
  set count [llength $units]
  set length [expr {max(1.0, hypot($x1 - $x0, $y1 - $y0))}]
  set ux [expr {($x1 - $x0) / $length}]
  set uy [expr {($y1 - $y0) / $length}]
  set bands [expr {max(1, int(sqrt($count / 4.0)))}]
  set keyed {}
  foreach unit $units {
    lassign $unit members root x y
    set along  [expr {($x - $x0) * $ux + ($y - $y0) * $uy}]
    set across [expr {-($x - $x0) * $uy + ($y - $y0) * $ux}]
    lappend keyed [list $along $across $unit]
  }
  set keyed [lsort -real -index 0 $keyed]
  set ordered {}
  set per_band [expr {double($count) / $bands}]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {int(round($band * $per_band))}]
    set last  [expr {int(round(($band + 1) * $per_band)) - 1}]
    set slice [lsort -real -index 1 [lrange $keyed $first $last]]
    if {$band % 2} {
      set slice [lreverse $slice]
    }
    foreach item $slice {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

# Split units into parts of nearly equal register count, in the given
# key order (index 2 is x, 3 is y)
proc scan::split_by {units index parts} {
  set sorted [lsort -real -index $index $units]
  set total 0
  foreach unit $sorted {
    incr total [llength [lindex $unit 0]]
  }
  set result {}
  set current {}
  set filled 0
  set part 1
  foreach unit $sorted {
    lappend current $unit
    incr filled [llength [lindex $unit 0]]
    if {$part < $parts && $filled >= $part * $total / double($parts)} {
      lappend result $current
      set current {}
      incr part
    }
  }
  lappend result $current
  return $result
}

# ======================================================================
# Wiring
# ======================================================================

# A new net with a unique name
proc scan::new_net {name} {
  set block [ord::get_db_block]
  set base $name
  set index 0
  while {[$block findNet $name] ne "NULL"} {
    set name "${base}_[incr index]"
  }
  return [odb::dbNet_create $block $name]
}

# The net on a register's output, made if the output is open
proc scan::output_net {inst} {
  set q [scan::iterm $inst Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [scan::new_net "scan_q_[$inst getId]"]
    $q connect $net
  }
  return $net
}

# A lockup latch behind the last register of a domain: open while the
# clock is low, it holds the bit for half a cycle, so the next domain's
# register can be clocked late without a hold race.
proc scan::lockup_latch {after net} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] "scan_lockup_[$after getId]"]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "scan_lockup_tie_[$after getId]"]
  lassign [scan::centre $after] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set high [scan::new_net "scan_lockup_high_[$after getId]"]
  [scan::iterm $tie L_HI] connect $high
  [scan::iterm $latch RESET_B] connect $high
  [scan::iterm $latch GATE_N] connect [[scan::iterm $after CLK] getNet]
  [scan::iterm $latch D] connect $net
  set out [scan::new_net "scan_lockup_q_[$after getId]"]
  [scan::iterm $latch Q] connect $out
  return $out
}

# Connect a sequence of units between an input net and an output
# terminal; returns {registers latches}
proc scan::wire_chain {units enable_net in_net end_iterm end_bterm} {
  set net $in_net
  set root ""
  set registers 0
  set latches 0
  set last ""
  foreach unit $units {
    lassign $unit members unit_root
    if {$root ne "" && $unit_root ne $root} {
      set net [scan::lockup_latch $last $net]
      incr latches
    }
    set root $unit_root
    foreach member $members {
      [scan::iterm $member SCD] connect $net
      [scan::iterm $member SCE] connect $enable_net
      set net [scan::output_net $member]
      set last $member
      incr registers
    }
  }
  if {$end_iterm ne ""} {
    $end_iterm connect $net
  }
  if {$end_bterm ne ""} {
    scan::drive_port $end_bterm $net
  }
  return [list $registers $latches]
}

# Make a net drive an output port. The port's own buffer, when placement
# has put one there, is kept and fed from the net. A tie that drove the
# port, or the buffer, in the RTL is dropped.
proc scan::drive_port {bterm net} {
  set port_net [$bterm getNet]
  set target_iterm ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set target_iterm [$inst findITerm A]
      }
    }
  }
  if {$target_iterm eq ""} {
    set old $port_net
    if {$old ne "NULL" && $old ne $net} {
      $bterm disconnect
    }
  } else {
    set old [$target_iterm getNet]
    $target_iterm disconnect
  }
  if {$old ne "NULL" && $old ne $net} {
    set left [$old getITerms]
    if {[llength $left] == 1 && ![llength [$old getBTerms]]} {
      set inst [[lindex $left 0] getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  if {$target_iterm eq ""} {
    if {[$bterm getNet] eq "NULL"} {
      $bterm connect $net
    }
  } else {
    $target_iterm connect $net
  }
}

# Net of an input port, taken behind the port's buffer when placement
# has put one there
proc scan::port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [scan::new_net $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set buffered [[$inst findITerm X] getNet]
      if {$buffered ne "NULL"} {
        return $buffered
      }
    }
  }
  return $net
}

# Port centre in database units
proc scan::port_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# All scan registers of the block
proc scan::registers {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan::is_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Record of the chains for the floorplan check, one line a chain:
# name, registers, latches, first and last register
proc scan::report {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

# Move the unit nearest a point to the end of an order, so the chain's
# last register sits by the pin it drives
proc scan::end_near {units x0 y0} {
  if {![llength $units]} {
    return $units
  }
  set best 0
  set best_distance Inf
  set index 0
  foreach unit $units {
    lassign $unit members root x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [concat [lreplace $units $best $best] [list [lindex $units $best]]]
}
