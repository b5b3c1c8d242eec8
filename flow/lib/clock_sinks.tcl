# ----------------------------------------------------------------------
# clock_sinks.tcl    repeater chains to far clock sinks
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/jpm.tcl

# The tree builder joins a lone register to the nearest cluster, however
# far it is. In run 11 a register of the sweep controller beside the
# north banks' pins hung on a tree buffer 1 mm south, and its clock pin
# saw a slew of 297 ps at the typical corner, against 150. Each register
# further than CLOCK_SINK_DISTANCE from its tree buffer is moved onto a
# chain of repeaters laid along the line between them, at most half that
# distance apart. Placement legalizes the repeaters later.
#
# A tree buffer that far away on a net that also clocks registers gets
# the same chain, since its wire loads the registers' clock pins too
# (168 ps of slew on u_ingest.write_addr[2] in run 12, with a leaf
# buffer 580 um south). Clock gates stay on their tree buffers: a chain
# ahead of a buffer's SRAM clock gate made the SRAM clock 0.3 ns late
# and cost its read data that setup time (run 12).
set distance [jpm::dbu $::env(CLOCK_SINK_DISTANCE)]
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set limit  8

set far {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [jpm::driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set registers 0
  set candidates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [string match sg13g2_antenna* $name] \
        || [string match sg13g2_*lgcp_* $name]} {
      continue
    }
    set buffer [string match sg13g2_buf_* $name]
    if {!$buffer} {
      incr registers
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $distance} {
      lappend candidates [list $buffer [list $net $iterm $driver_x $driver_y $x $y]]
    }
  }
  foreach candidate $candidates {
    lassign $candidate buffer sink
    if {!$buffer || $registers > 0} {
      lappend far $sink
    }
  }
}

# The gates and the root above a clock net, through the tree's buffers
proc sink_branch {net} {
  set branch {}
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [jpm::driver $net]
    if {$driver eq ""} {
      return [linsert $branch 0 [$net getName]]
    }
    set name [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $name]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $name]} {
      lappend branch [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [linsert $branch 0 [$driver getName]]
    }
  }
  return $branch
}

# With CLOCK_SINK_LEAF_DISTANCE set, a far register first goes to the
# nearest leaf net of its own branch within that distance that has room
# under the fanout limit, and only the rest get chains. In run 23 the
# chains made ten core registers 0.4 to 0.7 ns later than their
# neighbours, while leaves of the same gate stood within 100 um.
if {[info exists ::env(CLOCK_SINK_LEAF_DISTANCE)] && $::env(CLOCK_SINK_LEAF_DISTANCE) ne ""} {
  set reach [jpm::dbu $::env(CLOCK_SINK_LEAF_DISTANCE)]

  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [jpm::driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} {
        incr registers
      }
    }
    if {$registers} {
      lassign [$driver getLocation] x y
      dict set leaves [$net getName] [list $net $x $y [expr {[llength [$net getITerms]] - 1}] [sink_branch $net]]
    }
  }

  set chained {}
  set moved 0
  foreach sink $far {
    lassign $sink net iterm driver_x driver_y x y
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend chained $sink
      continue
    }
    set branch [sink_branch $net]
    set best ""
    set best_length $reach
    dict for {name leaf} $leaves {
      lassign $leaf candidate leaf_x leaf_y loads leaf_branch
      set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$candidate ne $net && $loads < $limit && $length <= $best_length && $leaf_branch eq $branch} {
        set best $name
        set best_length $length
      }
    }
    # The chain starts as many tree levels up as it has repeaters, so
    # the register keeps about its branch's arrival
    if {$best eq ""} {
      set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set levels [expr {int(ceil(2.0 * $length / $distance)) - 1}]
      for {set level 0} {$level < $levels} {incr level} {
        set driver [jpm::driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          break
        }
        set above [[$driver findITerm A] getNet]
        if {[llength [$above getITerms]] > $limit} {
          break
        }
        set net $above
      }
      lassign [[jpm::driver $net] getLocation] driver_x driver_y
      lappend chained [list $net $iterm $driver_x $driver_y $x $y]
      continue
    }
    set target [lindex [dict get $leaves $best] 0]
    $iterm disconnect
    $iterm connect $target
    set leaf [dict get $leaves $best]
    lset leaf 3 [expr {[lindex $leaf 3] + 1}]
    dict set leaves $best $leaf
    utl::info FLW 976 [format "far clock sink %s/%s: to leaf %s, %.0f um away" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $best [jpm::um $best_length]]
    incr moved
  }
  utl::info FLW 977 "far clock sinks: $moved registers moved to leaves of their own branch"
  set far $chained
}

set added 0
foreach sink $far {
  lassign $sink net iterm driver_x driver_y x y
  set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set count [expr {int(ceil(2.0 * $length / $distance)) - 1}]
  set source $net
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set repeater [odb::dbInst_create $block $master clock_sink_repeater_$added]
    $repeater setLocation [expr {round($driver_x + $fraction * ($x - $driver_x))}] [expr {round($driver_y + $fraction * ($y - $driver_y))}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $source
    set source [odb::dbNet_create $block clock_sink_net_$added]
    $source setSigType CLOCK
    [$repeater findITerm X] connect $source
    incr added
  }
  $iterm disconnect
  $iterm connect $source
  utl::info FLW 958 [format "far clock sink %s/%s: %.0f um from its driver, %d repeaters" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [jpm::um $length] $count]
}
utl::info FLW 959 "far clock sinks: [llength $far] sinks, $added repeaters"
