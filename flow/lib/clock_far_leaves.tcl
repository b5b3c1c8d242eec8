# ----------------------------------------------------------------------
# clock_far_leaves.tcl    stronger drivers for register nets with far leaves
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/jpm.tcl

# A tree net that clocks registers can also feed a leaf buffer far
# away, whose wire then loads the registers' clock pins. On the bank of
# run 14, clknet_3_4_0 of the write gate fed a leaf 456 um south beside
# two registers, and sign-off read 162 ps of slew at the typical corner
# on u_ctrl.sram_din[182], against 150; with its driver resized from
# sg13g2_buf_8 to sg13g2_buf_16 the pin read 110 ps. The driver of every
# such net, with a tree buffer further than CLOCK_LEAF_DISTANCE from it,
# is resized so. The tree keeps its shape, and only the net's arrivals
# come earlier, by tens of picoseconds. SRAM clock nets and clock gates
# are left as built.
set distance [jpm::dbu [expr {[info exists ::env(CLOCK_LEAF_DISTANCE)] ? $::env(CLOCK_LEAF_DISTANCE) : 400.0}]]
set block  [ord::get_db_block]
set strong [[ord::get_db] findMaster sg13g2_buf_16]

set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 3} {
    continue
  }
  set driver ""
  set registers 0
  set macro 0
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] isBlock]} {
      set macro 1
    } elseif {[string match sg13g2_buf_* $name]} {
      lappend buffers $inst
    } elseif {![string match sg13g2_antenna* $name] && ![string match sg13g2_*lgcp_* $name]} {
      incr registers
    }
  }
  if {$driver eq "" || $macro || $registers == 0} {
    continue
  }
  set driver_master [[$driver getMaster] getName]
  if {![string match sg13g2_buf_* $driver_master] || $driver_master eq "sg13g2_buf_16"} {
    continue
  }

  lassign [$driver getLocation] driver_x driver_y
  set furthest 0
  foreach inst $buffers {
    lassign [$inst getLocation] x y
    set furthest [expr {max($furthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$furthest <= $distance} {
    continue
  }

  $driver swapMaster $strong
  utl::info FLW 972 [format "clock driver %s of %s: %s to sg13g2_buf_16, a leaf %.0f um away, %d registers" \
    [$driver getName] [$net getName] $driver_master [jpm::um $furthest] $registers]
  incr resized
}
utl::info FLW 973 "clock drivers of far leaves: $resized resized"
