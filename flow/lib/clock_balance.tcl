# ----------------------------------------------------------------------
# clock_balance.tcl    register branches balanced to the banks' registers
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/jpm.tcl

# The tree builder balances each gated branch against the banks by a
# chain of delay buffers, and in run 23 the branch means came out 0.45 ns
# apart at slow (scoreboard 4.52, drain 4.79, mbist 4.90 ns). Inside the
# mbist branch the H-tree crossed between the buffer SRAMs' two rows up
# to three times, so its subtrees ended 0.5 ns apart. Subtrees that end
# early are first delayed by buffers ahead of them, and each branch then
# moves along its delay chain until its mean arrival is within half a
# buffer of the banks' registers (clock pin plus the view's insertion).
namespace eval balance {
  variable clock  $::env(CLOCK_BALANCE)
  variable step   0.1
  variable limit  8
  variable added  0
  variable block  [ord::get_db_block]
  variable master [[ord::get_db] findMaster sg13g2_buf_8]
}

proc balance::is_buffer {inst} {
  return [expr {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc balance::is_gate {inst} {
  return [expr {$inst ne "" && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]}]
}

# Register clock pins of the clock with their arrivals, and the bank
# registers' mean arrival
proc balance::measure {} {
  variable clock
  estimate_parasitics -placement
  set registers {}
  set bank_total 0.0
  set banks 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {$master eq "jpm_bank"} {
      set bank_total [expr {$bank_total + $arrival}]
      incr banks
      continue
    }
    if {[string match RM_IHPSG13_* $master] || [string match sg13g2_*lgcp_* $master]} {
      continue
    }
    dict set registers [sta::sta_to_db_pin $pin] $arrival
  }
  set bank_mean [expr {$banks ? $bank_total / $banks : ""}]
  return [list $registers $bank_mean]
}

# Buffers from the register up to the first gate or root, top first,
# and the gate ("" for none)
proc balance::ancestry {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [jpm::driver $net]
    if {[balance::is_buffer $driver]} {
      set buffers [linsert $buffers 0 $driver]
      set net [[$driver findITerm A] getNet]
    } elseif {[balance::is_gate $driver]} {
      return [list $buffers $driver]
    } else {
      break
    }
  }
  return [list $buffers ""]
}

# Latest arrival of the registers below a net, far-sink chains left out
proc balance::latest {net registers} {
  set latest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $registers $iterm]} {
      set arrival [dict get $registers $iterm]
    } elseif {[balance::is_buffer $inst] && ![string match clock_sink_repeater_* [$inst getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set arrival [balance::latest $output $registers]
    } else {
      continue
    }
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

proc balance::children {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [balance::is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# count buffers in series ahead of an input pin, at its cell
proc balance::insert {iterm count} {
  variable block
  variable master
  variable added
  lassign [[$iterm getInst] getLocation] x y
  set net [$iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master clock_balance_$added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_balance_net_$added]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    incr added
  }
  $iterm disconnect
  $iterm connect $net
}

# Tree buffers that a move left without a load
proc balance::remove_unloaded {} {
  variable block
  set removed 1
  set count 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![balance::is_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      incr count
    }
  }
  return $count
}

# ======================================================================
# Branches
# ======================================================================

# A branch is the registers behind one gate, or behind no gate. Its
# entry is the gate's clock pin, or for the ungated registers the input
# of the lowest buffer that all of them share.
lassign [balance::measure] registers bank_mean
set branches {}
dict for {iterm arrival} $registers {
  lassign [balance::ancestry $iterm] buffers gate
  set name [expr {$gate eq "" ? "ungated" : [$gate getName]}]
  dict lappend branches $name [list $iterm $buffers $gate]
}

set entries {}
dict for {name members} $branches {
  set gate [lindex $members 0 2]
  if {$gate ne ""} {
    dict set entries $name [$gate findITerm CLK]
    continue
  }
  set shared [lindex $members 0 1]
  foreach member $members {
    set path [lindex $member 1]
    set length 0
    while {$length < [llength $shared] && $length < [llength $path] \
             && [lindex $shared $length] eq [lindex $path $length]} {
      incr length
    }
    set shared [lrange $shared 0 [expr {$length - 1}]]
  }
  if {![llength $shared]} {
    utl::warn FLW 978 "clock balance: the $name registers share no buffer, left as built"
    continue
  }
  dict set entries $name [[lindex $shared end] findITerm A]
}

# ======================================================================
# Early registers and subtrees
# ======================================================================

# The H-tree hangs some registers on a net beside tree buffers, a level
# above their neighbours (19 scoreboard registers 0.18 ns early in run
# 23). Each moves to the nearest of those buffers' nets with room.
set lowered 0
dict for {name members} $branches {
  foreach member $members {
    set iterm [lindex $member 0]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach buffer [balance::children $net] {
      set output [[$buffer findITerm X] getNet]
      if {[llength [$output getITerms]] > $balance::limit || [string match clock_sink_repeater_* [$buffer getName]]} {
        continue
      }
      lassign [$buffer getLocation] buffer_x buffer_y
      set length [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $output]
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect [lindex $best 1]
      incr lowered
    }
  }
}
utl::info FLW 981 "clock balance: $lowered registers moved down beside their neighbours"

# Level by level from each entry, a subtree whose latest register is a
# buffer and a half or more ahead of the branch's latest gets buffers
# ahead of it, never past that latest
set padded 0
dict for {name entry} $entries {
  set top [expr {[balance::is_gate [$entry getInst]] ? [[[$entry getInst] findITerm GCLK] getNet] : [[[$entry getInst] findITerm X] getNet]}]
  lassign [balance::measure] registers bank_mean
  set branch_latest [balance::latest $top $registers]
  set frontier [balance::children $top]
  while {[llength $frontier]} {
    set next {}
    foreach buffer $frontier {
      set output [[$buffer findITerm X] getNet]
      set latest [balance::latest $output $registers]
      if {$latest ne ""} {
        set count [expr {int(floor(($branch_latest - $latest) / $balance::step - 0.5))}]
        if {$count > 0} {
          balance::insert [$buffer findITerm A] $count
          incr padded $count
        }
      }
      lappend next {*}[balance::children $output]
    }
    set frontier $next
    lassign [balance::measure] registers bank_mean
  }
}
utl::info FLW 979 "clock balance: $padded buffers ahead of early subtrees"

# ======================================================================
# Branch means
# ======================================================================

# The target is the banks' registers, else the mean of all registers
set insertion 0.0
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match */jpm_bank_*.lib $lib]} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion
  }
}

dict for {name entry} $entries {
  set direction 1
  for {set move 0} {$move < 40} {incr move} {
    lassign [balance::measure] registers bank_mean
    if {$bank_mean ne ""} {
      set target [expr {$bank_mean + $insertion}]
    } else {
      set target [expr {[tcl::mathop::+ 0.0 {*}[dict values $registers]] / [dict size $registers]}]
    }
    set total 0.0
    set count 0
    foreach member [dict get $branches $name] {
      set iterm [lindex $member 0]
      if {[dict exists $registers $iterm]} {
        set total [expr {$total + [dict get $registers $iterm]}]
        incr count
      }
    }
    set offset [expr {$total / $count - $target}]

    # Up the chain while the branch is late, then a buffer ahead of the
    # entry while it is early, since one step up can take more than a
    # buffer's delay where the climbed net carries a long wire
    if {$offset > $balance::step / 2 && $direction > 0} {
      set driver [jpm::driver [$entry getNet]]
      set above [expr {[balance::is_buffer $driver] ? [[$driver findITerm A] getNet] : "NULL"}]
      if {$above ne "NULL" && [llength [$above getITerms]] <= $balance::limit} {
        $entry disconnect
        $entry connect $above
        balance::remove_unloaded
        continue
      }
      break
    }
    set direction -1
    if {$offset < -$balance::step / 2} {
      balance::insert $entry 1
    } else {
      break
    }
  }
  utl::info FLW 980 [format "clock balance: %s, %d registers, mean %.3f ns against %.3f ns" \
    $name $count [expr {$target + $offset}] $target]
}
detailed_placement
