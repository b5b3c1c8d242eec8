# ----------------------------------------------------------------------
# pre_grt.tcl    SRAM routing blockages, layer adjustments
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/jpm.tcl

# ======================================================================
# SRAM blockages
# ======================================================================

# The SRAM abstracts leave gaps between their Metal2 to Metal4 stripes.
# Global route took them as capacity, and detailed route ended with
# some 2,300 Metal4 shorts over the SRAMs that it could not remove. The
# SRAMs are treated as blocked on Metal2 to Metal4, apart from a strip
# of 2 um along the pin edge, so their wires cross on Metal5 and above.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set strip [jpm::dbu 2.0]
set count 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pin_y0 [$box yMax]
  set pin_y1 [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin_y0 [expr {min($pin_y0, [[$iterm getBBox] yMin])}]
    set pin_y1 [expr {max($pin_y1, [[$iterm getBBox] yMax])}]
  }
  if {$pin_y1 - [$box yMin] < [$box yMax] - $pin_y0} {
    set y0 [expr {$pin_y1 + $strip}]
    set y1 [$box yMax]
  } else {
    set y0 [$box yMin]
    set y1 [expr {$pin_y0 - $strip}]
  }
  foreach layer {Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
  }
  incr count
}
utl::info FLW 942 "$count SRAMs blocked on Metal2 to Metal4 beyond their pin strips"

# ======================================================================
# Layer adjustments
# ======================================================================

# The adjustments are stored in the database at the floorplan, so a
# change to them reaches global routing only when read again here.
source $::env(FASTROUTE_TCL)
