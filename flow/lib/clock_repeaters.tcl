# ----------------------------------------------------------------------
# clock_repeaters.tcl    repeaters on clock nets that cross the SRAMs
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/jpm.tcl

# The tree builder clusters sinks without regard to the SRAMs, and in
# run 10 it put a buffer in channel B that drives registers in channel
# A, 480 um away over SRAM 1 and SRAM 2. Its sinks saw a slew of 291 ps
# at the typical corner, against 150. A clock net whose driver stands
# further than CLOCK_REPEATER_DISTANCE from the centre of its sinks gets
# a buffer at that centre, which drives the sinks. Nets into the SRAMs'
# clock pins keep the tree's balance, since their pins set hold at the
# SRAM inputs. So do the tree builder's delay chains (delaynet_*), whose
# one or two sinks lead a whole branch: in the 125 MHz bank a repeater
# on the chain ahead of the SRAMs' clock gate clocked the SRAMs 0.9 ns
# late, and their read missed setup by 0.77 ns (run 24b).
set distance [jpm::dbu [expr {[info exists ::env(CLOCK_REPEATER_DISTANCE)] ? $::env(CLOCK_REPEATER_DISTANCE) : 440.0}]]

# With CLOCK_REPEATER_REGISTERS set, only nets that clock registers get a
# repeater. In the 125 MHz bank the tree's far registers are moved at
# the tree (clock_sinks.tcl), and repeaters on six nets between tree
# buffers made the bank's clock insertion 0.33 ns longer than the
# views that the top's tree was balanced to (run 25a).
set registers_only [expr {[info exists ::env(CLOCK_REPEATER_REGISTERS)] && $::env(CLOCK_REPEATER_REGISTERS) ne ""}]
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 1} {
    lappend nets $net
  }
}

set added 0
foreach net $nets {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  set macro 0
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  set repeated [expr {[llength $sinks] == 1 && [string match clock_repeater_* [[[lindex $sinks 0] getInst] getName]]}]
  set chain [string match delaynet_* [$net getName]]
  if {$driver eq "" || [llength $sinks] == 0 || $macro || $repeated || $chain} {
    continue
  }
  if {$registers_only} {
    set clocked 0
    foreach iterm $sinks {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set clocked 1
      }
    }
    if {!$clocked} {
      continue
    }
  }
  set x 0
  set y 0
  foreach iterm $sinks {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  lassign [$driver getLocation] driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) <= $distance} {
    continue
  }

  set name [$net getName]
  set repeater [odb::dbInst_create $block $master clock_repeater_$added]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set inner [odb::dbNet_create $block clock_repeater_net_$added]
  $inner setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $inner
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $inner
  utl::info FLW 956 [format "clock repeater on %s: driver %.0f um from %d sinks" \
    $name [jpm::um [expr {abs($driver_x - $x) + abs($driver_y - $y)}]] [llength $sinks]]
  incr added
}
utl::info FLW 957 "clock repeaters: $added added"
