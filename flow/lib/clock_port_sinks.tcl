# ----------------------------------------------------------------------
# clock_port_sinks.tcl    port registers taken off far-sink chains
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/jpm.tcl

# At CTS a register that the tree builder hung on a buffer far away is
# moved onto a chain of repeaters (clock_sinks.tcl), so its clock comes
# late by the chain. In run 14 that register was u_ingest.write_data[1],
# a port register of the stream, 638 um from its buffer at CTS and
# 0.64 ns after the fabric registers' mean at slow, against the port
# skew limit of 0.6 ns, while the leaf of its neighbours stood 34 um
# away. Each port register on such a chain moves to the nearest leaf net
# of the same tree, behind the same clock gates, within
# CLOCK_PORT_SINK_DISTANCE, and repeaters left without a load go.
set distance [jpm::dbu [expr {[info exists ::env(CLOCK_PORT_SINK_DISTANCE)] ? $::env(CLOCK_PORT_SINK_DISTANCE) : 200.0}]]
set block [ord::get_db_block]
namespace eval port_sinks {}

proc port_sinks::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock port behind a clock net and every gate or mux on the way
proc port_sinks::root {net} {
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set inst [port_sinks::driver $net]
    if {$inst eq ""} {
      return [list undriven $gates]
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm A0] getNet]
    } else {
      return [list [$inst getName] $gates]
    }
  }
  return [list unknown $gates]
}

# A register is a port register when an input port reaches its D pin,
# or its Q reaches an output port, through combinational cells alone
proc port_sinks::combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] eq "NULL" && [$inst findITerm GATE_N] eq "NULL"}]
}

proc port_sinks::reaches_port {net direction} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 256} {incr index} {
    set net [lindex $nets $index]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![port_sinks::combinational $inst]} {
        continue
      }
      if {$direction eq "in" && [$iterm isOutputSignal]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] ni $nets} {
            lappend nets [$input getNet]
          }
        }
      } elseif {$direction eq "out" && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

proc port_sinks::is_port_register {inst} {
  foreach {pin direction} {D in Q out} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [port_sinks::reaches_port [$iterm getNet] $direction]} {
      return 1
    }
  }
  return 0
}

# Leaf nets: buffer-driven clock nets that clock registers, chains aside
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clock_sink_net_* [$net getName]]} {
    continue
  }
  set inst [port_sinks::driver $net]
  if {$inst eq "" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend leaves [list $net $x $y]
      break
    }
  }
}

set moved 0
foreach net [$block getNets] {
  if {![string match clock_sink_net_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm Q] eq "NULL" || ![port_sinks::is_port_register $inst]} {
      continue
    }
    set root [port_sinks::root $net]
    lassign [$inst getLocation] x y
    set best ""
    set best_length $distance
    foreach leaf $leaves {
      lassign $leaf candidate leaf_x leaf_y
      set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$length <= $best_length && [port_sinks::root $candidate] eq $root} {
        set best $candidate
        set best_length $length
      }
    }
    if {$best eq ""} {
      utl::info FLW 974 "port clock sink [$inst getName]: no leaf of its tree within reach"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    utl::info FLW 974 [format "port clock sink %s: from %s to %s, %.0f um from its driver" \
      [$inst getName] [$net getName] [$best getName] [jpm::um $best_length]]
    incr moved
  }
}

# Repeaters of the chains that now drive nothing
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clock_sink_repeater_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    incr unloaded
  }
}
utl::info FLW 975 "port clock sinks: $moved moved, $unloaded chain repeaters removed"
