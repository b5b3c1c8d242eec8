# ----------------------------------------------------------------------
# check_floorplan.tcl    placed level against its floorplan and scan plan
# ----------------------------------------------------------------------

# Run through the ORFS 'run' target (make bank_check_floorplan or
# top_check_floorplan) with JPM_LEVEL and JPM_STAGE set. Prints one line
# per rule and stops with an error if any rule fails.
set level $::env(JPM_LEVEL)
set stage $::env(JPM_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set failed 0

proc rule {name ok detail} {
  global failed
  puts [format "%-5s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failed
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.01}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core [box_um [$block getCoreArea]]
set die  [box_um [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $die  die_x0  die_y0  die_x1  die_y1

# ======================================================================
# Settings of the flow
# ======================================================================

rule "routing layers" [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "TopMetal1"}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Supply layers: the bank's grid stops at TopMetal1, the top's at TopMetal2.
# The minimum-area patches in the via stacks are not a layer of the grid.
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
        set name [[$sbox getTechLayer] getName]
        if {$name ni $supply_layers} {
          lappend supply_layers $name
        }
      }
    }
  }
}
set supply_layers [lsort $supply_layers]
set wanted [expr {$level eq "jpm_bank" ? {Metal1 Metal5 TopMetal1} : {Metal1 Metal5 TopMetal1 TopMetal2}}]
rule "supply layers" [expr {$supply_layers eq [lsort $wanted]}] "grid on $supply_layers"

# Signal wires above TopMetal1 (none before routing, and none after).
# The Tcl interface gives no access to a wire's shapes, so a routed
# stage is read from its DEF, whose NETS section holds the signal wires.
set high 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set def $::env(RESULTS_DIR)/$::env(JPM_STAGE).def
  if {![file exists $def]} {
    rule "no signal on TopMetal2" 0 "the stage is routed and $def, which holds its wires, does not exist"
  }
  set file [open $def]
  set in_nets 0
  while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets && [string first "TopMetal2" $line] >= 0} {
      incr high
    }
  }
  close $file
}
rule "no signal on TopMetal2" [expr {$high == 0}] "$high signal shapes on TopMetal2"

# ======================================================================
# Utilization and keep-outs
# ======================================================================

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
# The 53% holds for the final database. The tree, the repairs and the
# ECO added 4.9 points from placement to the end in run 10 (48.3% to
# 53.2%), so a placed bank is held to 48.1 +- 3.
if {$level eq "jpm_bank"} {
  set target [expr {[string match {[23]_*} $stage] ? 48.1 : 53.0}]
  rule "utilization" [expr {abs($utilization - $target) <= 3.0}] \
    [format "%.1f%% of the core less the SRAMs (%.1f +- 3)" $utilization $target]
} else {
  rule "utilization" [expr {$utilization <= 70.0}] \
    [format "%.1f%% of the core less the macros (at most 70)" $utilization]
}

# Every macro has a keep-out against its non-abutting edges, and no
# cell sits inside a keep-out or a macro
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [box_um [$blockage getBBox]]
  }
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 < $by1 - 0.001 && $by0 < $ay1 - 0.001}]
}
set bare {}
foreach macro $macros {
  set box [box_um [$macro getBBox]]
  lassign $box x0 y0 x1 y1
  set ring [list [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]]
  set touching 0
  foreach keep $blockages {
    if {[overlaps $keep $ring]} {
      incr touching
    }
  }
  if {!$touching} {
    lappend bare [$macro getName]
  }
}
rule "macro keep-outs" [expr {![llength $bare]}] \
  [expr {[llength $bare] ? "no keep-out beside [lindex $bare 0]" : "[llength $blockages] keep-outs beside [llength $macros] macros"}]

set intruders 0
set first ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach keep $blockages {
    if {[overlaps $keep $box]} {
      if {!$intruders} {
        set first [$inst getName]
      }
      incr intruders
      break
    }
  }
}
rule "cells clear of keep-outs" [expr {$intruders == 0}] \
  [expr {$intruders ? "$intruders cells inside, first $first" : "none inside"}]

# ======================================================================
# Macros and pins
# ======================================================================

proc orientation {inst} {
  return [$inst getOrient]
}

# Pins whose names match a pattern all lie on one edge, inside a span
proc pins_within {patterns edge low high} {
  global die_x0 die_y0 die_x1 die_y1
  set count 0
  set stray ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    switch $edge {
      east  { set ok [expr {abs($x1 - $die_x1) < 0.01 && $y >= $low && $y <= $high}] }
      west  { set ok [expr {abs($x0 - $die_x0) < 0.01 && $y >= $low && $y <= $high}] }
      north { set ok [expr {abs($y1 - $die_y1) < 0.01 && $x >= $low && $x <= $high}] }
      south { set ok [expr {abs($y0 - $die_y0) < 0.01 && $x >= $low && $x <= $high}] }
    }
    if {!$ok && $stray eq ""} {
      set stray $name
    }
  }
  return [list $count $stray]
}

proc pin_rule {title patterns edge low high} {
  lassign [pins_within $patterns $edge $low $high] count stray
  rule $title [expr {$count > 0 && $stray eq ""}] \
    [expr {$stray eq "" ? [format "%d pins, %s edge, %.0f to %.0f um" $count $edge $low $high] : "$stray is off its place"}]
}

if {$level eq "jpm_bank"} {
  # SRAM column, flush west, MX R0 MX R0 from the south
  set srams [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
  set order {}
  foreach sram $srams {
    lappend order [list [lindex [box_um [$sram getBBox]] 1] $sram]
  }
  set order [lmap pair [lsort -real -index 0 $order] {lindex $pair 1}]
  set orientations [lmap sram $order {orientation $sram}]
  set flush 1
  foreach sram $order {
    if {![near [lindex [box_um [$sram getBBox]] 0] $core_x0]} {
      set flush 0
    }
  }
  set south_flush [near [lindex [box_um [[lindex $order 0] getBBox]] 1] $core_y0]
  set north_flush [near [lindex [box_um [[lindex $order end] getBBox]] 3] $core_y1]
  rule "SRAM count" [expr {[llength $srams] == 4}] "[llength $srams] SRAMs"
  rule "SRAM orientation" [expr {$orientations eq {MX R0 MX R0}}] "south to north: $orientations"
  rule "SRAM column flush" [expr {$flush && $south_flush && $north_flush}] "west, south and north core edges"
  set gap [expr {[lindex [box_um [[lindex $order 2] getBBox]] 1] - [lindex [box_um [[lindex $order 1] getBBox]] 3]}]
  rule "SRAM 1 and 2 back to back" [near $gap 0.0] [format "%.2f um between them" $gap]

  # Pins in the north 42% of the east edge, clear of the top's buffers
  set band_y0 [expr {$die_y0 + 0.58 * ($die_y1 - $die_y0)}]
  pin_rule "write port pins" {wb_*} east $band_y0 $die_y1
  pin_rule "middle pins" {clk rst_n sb_* ctl_* bist_* test_mode scan_*} east $band_y0 $die_y1
  pin_rule "lane pins" {fa_*} east $band_y0 $die_y1

  # Supply pins on TopMetal1 straps
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_pins [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_pins [lsort -unique $supply_pins]
  rule "supply pins" [expr {$supply_pins eq "TopMetal1"}] "on $supply_pins"
} else {
  # Banks in the corners, east ones mirrored
  set banks [instances_of jpm_bank]
  set wanted {R0 R0 MY MY}
  set places {}
  foreach bank $banks {
    lassign [box_um [$bank getBBox]] x0 y0 x1 y1
    set west  [expr {[near $x0 $core_x0] ? "W" : ([near $x1 $core_x1] ? "E" : "?")}]
    set north [expr {[near $y1 $core_y1] ? "N" : ([near $y0 $core_y0] ? "S" : "?")}]
    lappend places "$north$west"
  }
  rule "bank places" [expr {$places eq {NW SW NE SE}}] "u_bank0..3 at $places"
  rule "bank orientation" [expr {[lmap bank $banks {orientation $bank}] eq $wanted}] \
    "[lmap bank $banks {orientation $bank}]"
  set bank_box [box_um [[lindex $banks 0] getBBox]]
  set channel [expr {[lindex [box_um [[lindex $banks 0] getBBox]] 1] - [lindex [box_um [[lindex $banks 1] getBBox]] 3]}]
  rule "channel between banks" [expr {$channel <= 30.0 && $channel >= 0.0}] [format "%.2f um (at most 30)" $channel]
  set column_x0 [lindex [box_um [[lindex $banks 1] getBBox]] 2]
  set column_x1 [lindex [box_um [[lindex $banks 3] getBBox]] 0]
  rule "top column" [expr {abs($column_x1 - $column_x0 - 800.0) < 5.0}] [format "%.2f um wide" [expr {$column_x1 - $column_x0}]]
  set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  rule "outline" [expr {$ratio > 1.6 && $ratio < 1.8}] [format "%.0f x %.0f um, %.2f:1" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio]

  # Buffers: 0 under 1 at the column's foot, R0 then MX, pins away from each other
  set buffers [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
  set low  [box_um [[lindex $buffers 0] getBBox]]
  set high [box_um [[lindex $buffers 1] getBBox]]
  set inside [expr {[lindex $low 0] >= $column_x0 && [lindex $low 2] <= $column_x1 && [lindex $high 0] >= $column_x0 && [lindex $high 2] <= $column_x1}]
  rule "buffers" [expr {[orientation [lindex $buffers 0]] eq "R0" && [orientation [lindex $buffers 1]] eq "MX" && [lindex $low 3] < [lindex $high 1] && $inside}] \
    "buffer 0 [orientation [lindex $buffers 0]] under buffer 1 [orientation [lindex $buffers 1]], in the column"

  # Pins by edge
  pin_rule "lane pins" {fa?_*} north $column_x0 $column_x1
  pin_rule "host and bus pins" {s_axis_* ahb_* core_clk fabric_clk core_rst_n fabric_rst_n} south $column_x0 $column_x1
  pin_rule "test pins" {test_* scan_*} west [lindex [box_um [[lindex $banks 1] getBBox]] 3] [lindex [box_um [[lindex $banks 0] getBBox]] 1]

  # Supply taps over the column: three south at 2/5, 1/2, 3/5 and two north at 3/7, 4/7
  set width [expr {$die_x1 - $die_x0}]
  foreach net {VDD VSS} {
    set south {}
    set north {}
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0 / $width}]
          set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
          if {$y < $core_y0} {
            lappend south [format %.2f $x]
          } elseif {$y > $core_y1} {
            lappend north [format %.2f $x]
          }
        }
      }
    }
    set ok [expr {[lsort $south] eq {0.40 0.50 0.60} && [lsort $north] eq {0.43 0.57}}]
    rule "$net taps" $ok "south at [lsort $south], north at [lsort $north] of the width"
  }

  # No TopMetal1 strap over a buffer
  set over 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set box [box_um $sbox]
        if {[overlaps $box $low] || [overlaps $box $high]} {
          incr over
        }
      }
    }
  }
  rule "no TopMetal1 over buffers" [expr {$over == 0}] "$over strap pieces over the buffers"
}

# ======================================================================
# Scan chains
# ======================================================================

# Walk each chain from its scan_in port along scan inputs. A register
# whose output feeds one other register alone must be followed by it,
# so that no chain ends on a synchronizer's first stage.
proc sole_next {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
    return ""
  }
  return [$load getInst]
}

# The clock port a register's clock traces back to, through buffers,
# inverters, clock gates and the test clock muxes' functional inputs
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
    if {[$driver findITerm CLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set net [[$driver findITerm A0] getNet]
    } elseif {[$driver findITerm A] ne "NULL"} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return "unknown"
}

# Nets reached from a net through buffers, the net itself first
proc buffered {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|clkbuf|dlygate[0-9a-z]*|dlyb)_} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && $out ni $found} {
          lappend found $out
        }
      }
    }
  }
  return $found
}

# The net a pin is driven from, back through buffers
proc source_net {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|clkbuf|dlygate[0-9a-z]*|dlyb)_} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Follow the scan path from a net: the next scan element loads it, or a
# buffer behind it, on SCD (a register) or on D (a lockup latch).
# Returns the elements and the nets the last one reaches.
proc chain_from {net} {
  set path {}
  set seen [dict create]
  set reach [buffered $net]
  while {1} {
    set next ""
    foreach each $reach {
      foreach iterm [$each getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "" || [dict exists $seen $next]} {
      break
    }
    dict set seen $next 1
    lappend path $next
    set reach [buffered [[$next findITerm Q] getNet]]
  }
  return [list $path $reach]
}

# Spare scan registers of the ECO are on no chain, and are counted apart
set spare_pattern $::env(JPM_SPARE_PATTERN)
set registers 0
set spares 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match $spare_pattern [$inst getName]]} {
    incr spares
  } else {
    incr registers
  }
}
set chained 0
set spares_chained {}
set chain_count [expr {$level eq "jpm_bank" ? 2 : 8}]
set enable_net [[$block findBTerm scan_en] getNet]
set banks [instances_of jpm_bank]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set prefix ""
  if {$level eq "jpm_bank"} {
    set start $in_net
  } else {
    # The chip's scan_in feeds the bank's chain, whose scan_out starts
    # the top segment
    set bank [lindex $banks [expr {$chain / 2}]]
    set pin "\[[expr {$chain % 2}]\]"
    set fed 0
    foreach each [buffered $in_net] {
      foreach iterm [$each getITerms] {
        if {[$iterm getInst] eq $bank && [[$iterm getMTerm] getName] eq "scan_in$pin"} {
          set fed 1
        }
      }
    }
    if {!$fed} {
      set prefix "scan_in\[$chain\] does not reach [$bank getName]/scan_in$pin"
    }
    set start [[$bank findITerm "scan_out$pin"] getNet]
  }
  lassign [chain_from $start] path end_nets
  set flops 0
  set latches 0
  set broken $prefix
  set previous ""
  set latched 0
  foreach element $path {
    set master [[$element getMaster] getName]
    if {[string match sg13g2_dllrq* $master]} {
      incr latches
      set latched 1
      continue
    }
    incr flops
    if {[string match $spare_pattern [$element getName]]} {
      lappend spares_chained [$element getName]
    }
    if {[source_net [[$element findITerm SCE] getNet]] ne $enable_net && $broken eq ""} {
      set broken "[$element getName] not on scan_en"
    }
    if {$previous ne ""} {
      set wanted [sole_next $previous]
      if {$wanted ne "" && $wanted ne $element && $broken eq ""} {
        set broken "[$previous getName] is not followed by the register it feeds alone"
      }
      if {[clock_root $previous] ne [clock_root $element] && !$latched && $broken eq ""} {
        set broken "[$previous getName] to [$element getName] changes clock without a lockup latch"
      }
    }
    set previous $element
    set latched 0
  }
  if {$previous ne "" && [sole_next $previous] ne "" && $broken eq ""} {
    set broken "chain ends on [$previous getName], which feeds one register alone"
  }
  incr chained $flops
  set out_ok 0
  foreach end_net $end_nets {
    foreach bterm [$end_net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set out_ok 1
      }
    }
  }
  set through [expr {$level eq "jpm_bank" ? "" : " after [[lindex $banks [expr {$chain / 2}]] getName]"}]
  rule "chain $chain" [expr {$broken eq "" && $out_ok && $flops > 0}] \
    [expr {$broken ne "" ? $broken : ($out_ok ? "$flops registers$through, $latches lockup latches, to scan_out\[$chain\]" : "does not reach scan_out\[$chain\]")}]
}
rule "every register chained" [expr {$chained == $registers}] "$chained of $registers scan registers"
rule "spares off the chains" [expr {![llength $spares_chained]}] \
  [expr {[llength $spares_chained] ? "[llength $spares_chained] on chains, first [lindex $spares_chained 0]" : "$spares spare scan registers ($spare_pattern)"}]

# ======================================================================
# Verdict
# ======================================================================

if {$failed} {
  utl::error FLW 960 "$failed floorplan rule(s) failed on $level $stage"
}
puts "floorplan check passed: $level $stage"
