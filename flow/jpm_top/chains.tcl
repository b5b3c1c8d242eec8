# ----------------------------------------------------------------------
# chains.tcl    eight chip chains, bank chain then top segment
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/scan_stitch.tcl

# Chain 2b+c runs from scan_in[2b+c] into chain c of bank b, then from
# the bank's scan_out[c] through a segment of the top's own registers to
# scan_out[2b+c]. Each bank's two segments take the top registers of
# its quadrant, split south and north. A segment shifts its core
# registers first and its fabric registers last, so it changes domain
# once, behind one lockup latch.
set block  [ord::get_db_block]
set enable [scan::port_net scan_en]
set banks  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jpm_bank"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] {lindex $pair 1}]
if {[llength $banks] != 4} {
  utl::error FLW 934 "expected 4 banks, found [llength $banks]"
}

# Quadrants round the die centre, in bank order NW, SW, NE, SE
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set quadrants [dict create 0 {} 1 {} 2 {} 3 {}]
foreach unit [scan::units [scan::registers]] {
  lassign $unit members root x y
  set east  [expr {$x >= $centre_x}]
  set south [expr {$y < $centre_y}]
  dict lappend quadrants [expr {2 * $east + $south}] $unit
}

set lines {}
foreach bank $banks bank_index {0 1 2 3} {
  set halves [scan::split_by [dict get $quadrants $bank_index] 3 2]
  foreach chain {0 1} half $halves {
    set index [expr {2 * $bank_index + $chain}]

    # Chip scan_in straight into the bank's chain
    set bank_in [scan::iterm $bank "scan_in\[$chain\]"]
    set in_net  [scan::port_net "scan_in\[$index\]"]
    if {[$bank_in getNet] ne $in_net} {
      $bank_in disconnect
      $bank_in connect $in_net
    }

    # Segment from the bank's scan_out to the chip's scan_out
    set bank_out [scan::iterm $bank "scan_out\[$chain\]"]
    set out_net [$bank_out getNet]
    if {$out_net eq "NULL"} {
      set out_net [scan::new_net "scan_bank_out_$index"]
      $bank_out connect $out_net
    }
    set box [$bank_out getBBox]
    set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set start_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [scan::port_point "scan_out\[$index\]"] end_x end_y
    set core {}
    set fabric {}
    foreach unit $half {
      if {[lindex $unit 1] eq "fabric_clk"} {
        lappend fabric $unit
      } else {
        lappend core $unit
      }
    }
    set core   [scan::path_order $core   $start_x $start_y $end_x $end_y]
    set fabric [scan::path_order $fabric $start_x $start_y $end_x $end_y]
    if {[llength $fabric]} {
      set fabric [scan::end_near $fabric $end_x $end_y]
    } else {
      set core [scan::end_near $core $end_x $end_y]
    }
    set ordered [concat $core $fabric]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    lassign [scan::wire_chain $ordered $enable $out_net "" $out_port] registers latches

    utl::info FLW 935 "chain $index: [$bank getName] chain $chain, then $registers top registers, $latches lockup latches"
    lappend lines "chain$index [$bank getName] $registers $latches"
  }
}
scan::report $::env(REPORTS_DIR)/scan_chains.txt $lines
