# ----------------------------------------------------------------------
# rev3_edit.tcl    release 1.2 wiring of spare cells in the top
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ======================================================================
# Procedures
# ======================================================================

proc rev3_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1030 "no instance $name"
  }
  return $inst
}

proc rev3_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1031 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc rev3_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 1032 "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# A register by its name as synthesized, with the suffix that Yosys
# gives its cell type
proc rev3_register {name} {
  set prefix "$name\$_"
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 1033 "register $name matches [llength $matches] instances"
  }
  return [lindex $matches 0]
}

# The one input of INST driven by a cell of MASTER_PATTERN, as the pin's
# name and the driving cell. With NET given, the driver must read it.
proc rev3_pin_behind {inst master_pattern {net NULL}} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [rev3_driver [$iterm getNet]]
    if {![string match $master_pattern [[$driver getMaster] getName]]} {
      continue
    }
    set reads [expr {$net eq "NULL"}]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $net} {
        set reads 1
      }
    }
    if {$reads} {
      lappend found [list [[$iterm getMTerm] getName] $driver]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1034 "[$inst getName]: [llength $found] inputs behind $master_pattern"
  }
  return [lindex $found 0]
}

proc rev3_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# An output port's buffer
proc rev3_output_buffer {port} {
  set driver [rev3_driver [[[ord::get_db_block] findBTerm $port] getNet]]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    utl::error FLW 1037 "output $port has no port buffer"
  }
  return $driver
}

# A spare is free while every input is on its group's tie nets and its
# output is open
proc rev3_spare_free {inst} {
  regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match ${group}_low_* [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Moves a spare's input from its tie to a design net. No two inputs of
# one spare share a net, since the extractor then joins them through the
# cell's pin shapes.
proc rev3_connect {inst pin net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net} {
      utl::error FLW 1035 "[$inst getName]/[[$iterm getMTerm] getName] is already on [$net getName]"
    }
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  if {[llength [rev3_loads $net]] > $::rev3_fanout_limit} {
    utl::error FLW 1036 "net [$net getName] would drive [llength [rev3_loads $net]] inputs"
  }
}

proc rev3_output {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm $pin] connect $net
  return $net
}

# ======================================================================
# Design nets
# ======================================================================

# Liberty's fanout limit
set rev3_fanout_limit 8

# BIST_DONE's register and the gate of its next state that reads it,
# through an inverter, as !bist_done
set done_flop  [rev3_register u_regs.bist_done]
set done_net   [rev3_pin_net $done_flop Q]
set next_gate  [rev3_driver [rev3_pin_net $done_flop D]]
lassign [rev3_pin_behind $next_gate sg13g2_inv_* $done_net] done_pin done_inverter

# STATUS_CLEAR's write decode, as VOID's clear reads it: a NAND3B with
# the address and response term inverted on A_N, the data bit on B, and
# address bits 1:0 on C from an inverter of their NAND2
set void_flop     [rev3_register u_regs.void_sticky]
set void_gate     [rev3_driver [rev3_pin_net $void_flop D]]
set clear_gate    [lindex [rev3_pin_behind $void_gate sg13g2_nand3b_*] 1]
set decode_n_net  [rev3_pin_net $clear_gate A_N]
set address_n_net [rev3_pin_net [lindex [rev3_pin_behind $clear_gate sg13g2_inv_*] 1] A]

# HWDATA[2] after the last buffer of its chain from the port, where it
# has come furthest and is latest at the fast corner
set hwdata_net [[$block findBTerm {ahb_hwdata[2]}] getNet]
while {[llength [rev3_loads $hwdata_net]] == 1} {
  set load [lindex [rev3_loads $hwdata_net] 0]
  if {![string match sg13g2_buf_* [[$load getMaster] getName]]} {
    break
  }
  set hwdata_net [rev3_pin_net $load X]
}

# Read data bit 0: release 1.1's AND2 forces it to 0 while ID is read.
# The other input, shared with bit 1's gate, is the inverted ID select.
set bit0_buffer [rev3_output_buffer {ahb_hrdata[0]}]
set bit0_gate   [rev3_driver [rev3_pin_net $bit0_buffer A]]
set bit1_gate   [rev3_driver [rev3_pin_net [rev3_output_buffer {ahb_hrdata[1]}] A]]
if {![string match sg13g2_and2_* [[$bit0_gate getMaster] getName]]} {
  utl::error FLW 1037 "ahb_hrdata\[0\] is driven by [[$bit0_gate getMaster] getName], not release 1.1's AND2"
}
set bit1_nets {}
foreach iterm [$bit1_gate getITerms] {
  lappend bit1_nets [$iterm getNet]
}
set read_old_net NULL
foreach pin {A B} {
  if {[rev3_pin_net $bit0_gate $pin] ni $bit1_nets} {
    set read_old_net [rev3_pin_net $bit0_gate $pin]
  }
}
if {$read_old_net eq "NULL"} {
  utl::error FLW 1037 "no release 1.0 read data on [$bit0_gate getName]"
}

# ======================================================================
# Spare cells
# ======================================================================

# The free group nearest the decode and BIST_DONE's register, with a
# NOR2 and both NAND2s free
set anchors [list $done_flop $next_gate $clear_gate [rev3_driver $address_n_net]]
set sum_x 0
set sum_y 0
foreach inst $anchors {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set target_x [expr {$sum_x / [llength $anchors]}]
set target_y [expr {$sum_y / [llength $anchors]}]

set best ""
set best_distance inf
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_nor2_0$} [$inst getName] -> group]} {
    continue
  }
  set members [list $inst [rev3_inst ${group}_nand2_0] [rev3_inst ${group}_nand2_1]]
  if {[lsearch -exact [lmap member $members {rev3_spare_free $member}] 0] >= 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$distance < $best_distance} {
    set best $members
    set best_distance $distance
  }
}
if {$best eq ""} {
  utl::error FLW 1038 "no spare group with a free NOR2 and two free NAND2s"
}
lassign $best decode_spare clear_spare done_spare
foreach inst $best {
  $inst setDoNotTouch 0
}

# ======================================================================
# BIST_DONE clear
# ======================================================================

# !bist_done | (status_clear & hwdata[2]) in place of !bist_done, so the
# clear takes effect only where the end of a run does not set the bit
set decode_net [rev3_output $decode_spare Y eco_rev3_status_clear]
rev3_connect $decode_spare A $decode_n_net
rev3_connect $decode_spare B $address_n_net

set clear_n_net [rev3_output $clear_spare Y eco_rev3_done_clear_n]
rev3_connect $clear_spare A $decode_net
rev3_connect $clear_spare B $hwdata_net

set kept_n_net [rev3_output $done_spare Y eco_rev3_done_kept_n]
rev3_connect $done_spare A $done_net
rev3_connect $done_spare B $clear_n_net

[$next_gate findITerm $done_pin] disconnect
[$next_gate findITerm $done_pin] connect $kept_n_net

# ======================================================================
# ID revision 3
# ======================================================================

# Bit 0 reads release 1.0's value again, which is 1 for ID and the read
# data of every other register. The AND2 keeps its inputs and leaves its
# output open, since a metal-only change removes no cell.
set bit0_net [rev3_pin_net $bit0_gate X]
[$bit0_buffer findITerm A] disconnect
[$bit0_buffer findITerm A] connect $read_old_net
[$bit0_gate findITerm X] disconnect
odb::dbNet_destroy $bit0_net

utl::info FLW 1039 [format "release 1.2 wiring: %s, %s and %s of %s, %.1f um from the decode; %s/%s now from %s; %s reads %s" \
  [$decode_spare getName] [$clear_spare getName] [$done_spare getName] [lindex [split [$decode_spare getName] _] 1] \
  [expr {$best_distance / 1000.0}] [$next_gate getName] $done_pin [$kept_n_net getName] \
  [$bit0_buffer getName] [$read_old_net getName]]
