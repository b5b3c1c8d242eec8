# ----------------------------------------------------------------------
# post_cts.tcl    early clock, port budgets on the built tree, repair
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/jpm.tcl

# ======================================================================
# Early clock for tight output ports
# ======================================================================

# The tree builder balances the gated branches with chains of buffers
# ahead of their clock gates, and the registers behind the request pins
# (EARLY_CLOCK_PORTS) came out up to 0.3 ns later than the mean arrival
# that their 0.6 ns budget counts from. The gate's own clock pin climbs
# EARLY_CLOCK_LEVELS buffers up the chain above it, and the gate's port
# registers move to a buffer of their own on the gate's output, so they
# are clocked a gate and a buffer after the climbed net. Moving them to
# the first buffer below the gate failed where that buffer already had
# eight loads (4 of 11 registers in run 10). Directly on the gate's
# output the registers came out later, because sg13g2_slgcp_1 is a weak
# driver. A register on no gated branch climbs its own chain instead.
# Every move keeps Liberty's fanout limit of 8, and hold is repaired
# below.
proc early_load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc early_is_buffer {inst} {
  return [expr {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

# Net up to levels buffers above net, stopping where a buffer's input
# net has no room for one more load
proc early_climb {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [jpm::driver $net]
    if {![early_is_buffer $driver]} {
      break
    }
    set above [[$driver findITerm A] getNet]
    if {[early_load_count $above] >= 8} {
      break
    }
    set net $above
  }
  return $net
}

proc early_move {iterm net} {
  if {$net eq [$iterm getNet]} {
    return 0
  }
  $iterm disconnect
  $iterm connect $net
  return 1
}

if {[info exists ::env(EARLY_CLOCK_PORTS)] && $::env(EARLY_CLOCK_PORTS) ne ""} {
  set block  [ord::get_db_block]
  set levels [expr {[info exists ::env(EARLY_CLOCK_LEVELS)] ? $::env(EARLY_CLOCK_LEVELS) : 3}]

  # The register behind each port, through the port's buffers
  set registers {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $::env(EARLY_CLOCK_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver [jpm::driver $net]
      if {$driver eq ""} {
        break
      }
      if {[string match sg13g2_sdf* [[$driver getMaster] getName]]} {
        lappend registers [$driver getName]
        break
      }
      if {![early_is_buffer $driver]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set registers [lsort -unique $registers]

  set moved 0
  array set gate_registers {}
  foreach register $registers {
    set clock_pin [[$block findInst $register] findITerm CLK]

    # The gate above the register, through the tree's buffers
    set net [$clock_pin getNet]
    set gate ""
    while {$net ne "NULL"} {
      set driver [jpm::driver $net]
      if {$driver ne "" && [string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
        set gate $driver
        break
      }
      if {![early_is_buffer $driver]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }

    if {$gate eq ""} {
      incr moved [early_move $clock_pin [early_climb [$clock_pin getNet] $levels]]
      continue
    }
    lappend gate_registers([$gate getName]) $clock_pin
  }

  # One buffer for every eight registers of a gate, at their centre
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set climbed 0
  set buffers 0
  foreach gate_name [lsort [array names gate_registers]] {
    set gate [$block findInst $gate_name]
    set gate_clock [$gate findITerm CLK]
    incr climbed [early_move $gate_clock [early_climb [$gate_clock getNet] $levels]]
    set gate_output [[$gate findITerm GCLK] getNet]
    set pins $gate_registers($gate_name)
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set group [lrange $pins $first [expr {$first + 7}]]
      set x 0
      set y 0
      foreach pin $group {
        lassign [[$pin getInst] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set buffer [odb::dbInst_create $block $buffer_master early_clock_$buffers]
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $gate_output
      set net [odb::dbNet_create $block early_clock_net_$buffers]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      foreach pin $group {
        incr moved [early_move $pin $net]
      }
      incr buffers
    }
  }
  utl::info FLW 941 "early clock: $moved of [llength $registers] output registers moved, $buffers buffers, $climbed of [llength [array names gate_registers]] gates climbed $levels levels"
}

# The SRAMs' gated clocks came out 0.75 ns after the mean arrival,
# because the tree builder delays a gate's branch by a buffer chain ahead
# of the gate and misjudges the weak gate's own delay. The SRAM enable
# then missed hold by 0.3 ns and the read data lost that time. The gates
# named in EARLY_CLOCK_GATES climb that chain by EARLY_GATE_LEVELS.
# Names as in timing reports, where the database escapes brackets
proc early_find {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 945 "clock gate $name not found"
  }
  return $inst
}

if {[info exists ::env(EARLY_CLOCK_GATES)] && $::env(EARLY_CLOCK_GATES) ne ""} {
  set block  [ord::get_db_block]
  set levels $::env(EARLY_GATE_LEVELS)
  set climbed 0
  set gates {}

  # An entry NAME=LEVELS climbs LEVELS buffers in place of EARLY_GATE_LEVELS
  foreach entry $::env(EARLY_CLOCK_GATES) {
    lassign [split $entry =] gate gate_levels
    if {$gate_levels eq ""} {
      set gate_levels $levels
    }
    lappend gates $gate
    set inst [early_find $gate]
    set gate_clock [$inst findITerm CLK]
    set net [early_climb [$gate_clock getNet] $gate_levels]
    incr climbed [early_move $gate_clock $net]
    utl::info FLW 969 "early clock: $gate up to $gate_levels levels, on [$net getName]"
  }
  utl::info FLW 946 "early clock: $climbed of [llength $gates] SRAM clock gates climbed"

  # Tree buffers that balanced a climbed gate and now drive nothing
  set removed 1
  set unloaded 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![early_is_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [early_load_count $output] > 0} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      incr unloaded
    }
  }
  utl::info FLW 970 "early clock: $unloaded tree buffers left without a load removed"

  # The placer put the SRAM gate beside its enable logic in channel A,
  # while the tree's root buffer went to channel B. The gate's weak
  # output then drove 175 fF across SRAM 1 and SRAM 2 with a 1.1 ns
  # slew, which made the SRAM clock 1.1 ns late and its hold time 0.3 ns
  # longer. Each gate with a single buffer as its load is moved beside
  # that buffer, so the long wire is driven by the climbed tree buffer.
  set moved 0
  foreach gate $gates {
    set inst  [early_find $gate]
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![early_is_buffer [lindex $loads 0]]} {
      continue
    }
    lassign [[lindex $loads 0] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 947 "early clock: $moved of [llength $gates] SRAM clock gates moved beside their root buffers"
  detailed_placement
}

# ======================================================================
# Test clock delay
# ======================================================================

# In shift, test_clk drives both the core tree, which runs on through
# the banks' own trees, and the short fabric tree, whose registers were
# then clocked 1.3 to 2.4 ns before the core tree's (run 09c). That
# offset broke hold into the synchronizers and the port skew limit. A
# chain of TEST_CLOCK_DELAY_CELLS delay cells ahead of the pin named in
# TEST_CLOCK_DELAY_PIN (the fabric mux's test input) takes it up. It
# acts in test mode alone.
if {[info exists ::env(TEST_CLOCK_DELAY_PIN)] && $::env(TEST_CLOCK_DELAY_PIN) ne ""} {
  set block  [ord::get_db_block]
  lassign [split $::env(TEST_CLOCK_DELAY_PIN) /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 948 "test clock delay: $inst_name not found"
  }
  set pin    [$inst findITerm $pin_name]
  set master [[ord::get_db] findMaster $::env(TEST_CLOCK_DELAY_CELL)]
  lassign [$inst getLocation] x y
  set source [$pin getNet]
  for {set index 0} {$index < $::env(TEST_CLOCK_DELAY_CELLS)} {incr index} {
    set delay [odb::dbInst_create $block $master test_clock_delay_$index]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $source
    set source [odb::dbNet_create $block test_clock_delay_net_$index]
    [$delay findITerm X] connect $source
  }
  $pin disconnect
  $pin connect $source
  utl::info FLW 949 "test clock delay: $::env(TEST_CLOCK_DELAY_CELLS) x $::env(TEST_CLOCK_DELAY_CELL) ahead of $::env(TEST_CLOCK_DELAY_PIN)"
}

# ======================================================================
# Far clock sinks
# ======================================================================

if {[info exists ::env(CLOCK_SINK_DISTANCE)] && $::env(CLOCK_SINK_DISTANCE) ne ""} {
  source $::env(JPM_ROOT)/flow/lib/clock_sinks.tcl
}

# ======================================================================
# Clock buffers over the fanout limit
# ======================================================================

if {[info exists ::env(CLOCK_FANOUT_SPLIT)] && $::env(CLOCK_FANOUT_SPLIT)} {
  source $::env(JPM_ROOT)/flow/lib/clock_fanout.tcl
}

# ======================================================================
# Register branches balanced to the banks
# ======================================================================

if {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE) ne ""} {
  source $::env(JPM_ROOT)/flow/lib/clock_balance.tcl
}

# ======================================================================
# Port budgets and repair
# ======================================================================

# The port budgets count from the mean clock arrival at the registers,
# which only the built tree gives, so the constraints are read again
# with the tree marked built before timing is repaired. SDC_FILE is no
# longer set at this stage, so the path is formed here.
set ::clock_tree_built 1
read_sdc $::env(JPM_CONSTRAINTS)/implement.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# Tree and repair buffers join the supply nets
global_connect
