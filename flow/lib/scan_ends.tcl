# ----------------------------------------------------------------------
# scan_ends.tcl    no scan chain ends on a crossing's source register
# ----------------------------------------------------------------------

# The stitcher ends each chain on the register nearest its scan_out
# port. In run 14 that was u_cdc.write_gray[2] on chain 3, the source of
# a clock domain crossing, whose output then reached the port beside
# its synchronizer, and sign-off's crossing check failed it. Where the
# last register of a chain launches data into a register of another
# clock, it trades places with the register ahead of it, when that one
# is on the same clock and launches no crossing.
namespace eval scan_ends {}
set block [ord::get_db_block]

proc scan_ends::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_ends::is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate[0-9a-z]*|dlyb)_} [[$inst getMaster] getName]]
}

proc scan_ends::is_register {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# The clock port behind a register, through buffers, gates and muxes
proc scan_ends::clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm [scan_ends::driver $net]
    if {$iterm eq ""} {
      return undriven
    }
    set driver [$iterm getInst]
    if {[$driver findITerm CLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A0] getNet]
    } elseif {[$driver findITerm A] ne "NULL"} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return unknown
}

# The registers whose D pin a net reaches through buffers and delay cells
proc scan_ends::captured {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[scan_ends::is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [scan_ends::is_register $inst]} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc scan_ends::launches_crossing {inst} {
  set clock [scan_ends::clock_port $inst]
  foreach load [scan_ends::captured [[$inst findITerm Q] getNet]] {
    if {[scan_ends::clock_port $load] ne $clock} {
      return 1
    }
  }
  return 0
}

# The register that drives a net through buffers, and the first net
# after it
proc scan_ends::source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set iterm [scan_ends::driver $net]
    if {$iterm eq ""} {
      return ""
    }
    set inst [$iterm getInst]
    if {[scan_ends::is_register $inst]} {
      return $inst
    }
    if {![scan_ends::is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The load on a register's output net that leads to a port
proc scan_ends::port_load {net port} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![scan_ends::is_buffer $inst]} {
      continue
    }
    set next [[$inst findITerm X] getNet]
    for {set depth 0} {$depth < 16 && $next ne "NULL"} {incr depth} {
      if {[lsearch -exact [$next getBTerms] $port] >= 0} {
        return $iterm
      }
      set buffer ""
      foreach load [$next getITerms] {
        if {[$load isInputSignal] && [scan_ends::is_buffer [$load getInst]]} {
          set buffer [$load getInst]
        }
      }
      if {$buffer eq ""} {
        break
      }
      set next [[$buffer findITerm X] getNet]
    }
  }
  return ""
}

set swapped 0
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} {
    continue
  }
  set last [scan_ends::source [$port getNet]]
  if {$last eq "" || ![scan_ends::launches_crossing $last]} {
    continue
  }
  set previous [scan_ends::source [[$last findITerm SCD] getNet]]
  if {$previous eq "" || [scan_ends::clock_port $previous] ne [scan_ends::clock_port $last] \
      || [scan_ends::launches_crossing $previous]} {
    utl::error FLW 976 "scan chain of [$port getName] ends on [$last getName], which launches a crossing, and no register ahead of it can take its place"
  }
  set last_net     [[$last findITerm Q] getNet]
  set previous_net [[$previous findITerm Q] getNet]
  set before_net   [[$previous findITerm SCD] getNet]
  set end_load     [scan_ends::port_load $last_net $port]
  if {$end_load eq ""} {
    utl::error FLW 976 "scan chain of [$port getName]: no buffer between [$last getName] and the port"
  }

  # ... previous, last, port  becomes  ... last, previous, port
  [$last findITerm SCD] disconnect
  [$last findITerm SCD] connect $before_net
  [$previous findITerm SCD] disconnect
  [$previous findITerm SCD] connect $last_net
  $end_load disconnect
  $end_load connect $previous_net
  utl::info FLW 977 "scan chain of [$port getName]: [$previous getName] now ends it, after [$last getName]"
  incr swapped
}
utl::info FLW 978 "scan chain ends: $swapped moved off a crossing's source"
