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
# that their 0.6 ns budget counts from. Each such register is moved up
# to the output of the first buffer below its gate, and the gate's own
# clock pin climbs EARLY_CLOCK_LEVELS buffers up the chain above it, so
# the whole small branch is clocked early. A register on no gated
# branch climbs its own chain instead. Directly on the gate's output the
# registers came out later, because sg13g2_slgcp_1 is a weak driver.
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
  set gates {}
  foreach register $registers {
    set clock_pin [[$block findInst $register] findITerm CLK]

    # First net below the gate, and the gate itself
    set net [$clock_pin getNet]
    set below ""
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
      set below $net
      set net [[$driver findITerm A] getNet]
    }

    if {$gate eq ""} {
      incr moved [early_move $clock_pin [early_climb [$clock_pin getNet] $levels]]
      continue
    }
    if {$below ne "" && [early_load_count $below] < 8} {
      incr moved [early_move $clock_pin $below]
    }
    lappend gates [$gate getName]
  }

  set climbed 0
  foreach gate [lsort -unique $gates] {
    set gate_clock [[$block findInst $gate] findITerm CLK]
    incr climbed [early_move $gate_clock [early_climb [$gate_clock getNet] $levels]]
  }
  utl::info FLW 941 "early clock: $moved of [llength $registers] output registers moved, $climbed of [llength [lsort -unique $gates]] gates climbed $levels levels"
}

# The SRAMs' gated clocks came out 0.75 ns after the mean arrival,
# because the tree builder delays a gate's branch by a buffer chain ahead
# of the gate and misjudges the weak gate's own delay. The SRAM enable
# then missed hold by 0.3 ns and the read data lost that time. The gates
# named in EARLY_CLOCK_GATES climb that chain by EARLY_GATE_LEVELS.
if {[info exists ::env(EARLY_CLOCK_GATES)] && $::env(EARLY_CLOCK_GATES) ne ""} {
  set block  [ord::get_db_block]
  set levels $::env(EARLY_GATE_LEVELS)
  set climbed 0
  foreach gate $::env(EARLY_CLOCK_GATES) {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
      utl::error FLW 945 "clock gate $gate not found"
    }
    set gate_clock [$inst findITerm CLK]
    incr climbed [early_move $gate_clock [early_climb [$gate_clock getNet] $levels]]
  }
  utl::info FLW 946 "early clock: $climbed of [llength $::env(EARLY_CLOCK_GATES)] SRAM clock gates climbed $levels levels"
}

# ======================================================================
# Port budgets and repair
# ======================================================================

# The port budgets count from the mean clock arrival at the registers,
# which only the built tree gives, so the constraints are read again
# with the tree marked built before timing is repaired. SDC_FILE is no
# longer set at this stage, so the path is formed here.
set ::clock_tree_built 1
read_sdc $::env(JPM_ROOT)/constraints/$::env(DESIGN_NAME)/implement.sdc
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
