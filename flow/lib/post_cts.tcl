# ----------------------------------------------------------------------
# post_cts.tcl    early clock, port budgets on the built tree, repair
# ----------------------------------------------------------------------

source $::env(JPM_ROOT)/flow/lib/jpm.tcl

# ======================================================================
# Early clock for tight output ports
# ======================================================================

# The tree builder balances the gated branches by delay chains, and the
# registers behind the request pins (EARLY_CLOCK_PORTS) came out up to
# 0.3 ns later than the mean arrival that their 0.6 ns budget counts
# from. Their clock pins are moved up to the output of the first buffer
# below their branch's clock gate, which clocks them earlier by the
# branch's lower levels. On the gate's own output they came out later
# still, because the gate is a weak cell.
if {[info exists ::env(EARLY_CLOCK_PORTS)] && $::env(EARLY_CLOCK_PORTS) ne ""} {
  set block [ord::get_db_block]
  set moved 0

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
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        lappend registers [$driver getName]
        break
      }
      if {![string match sg13g2_buf_* $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set registers [lsort -unique $registers]

  foreach register $registers {
    set inst [$block findInst $register]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set target ""
    set gated 0
    while {$net ne "NULL"} {
      set driver [jpm::driver $net]
      if {$driver ne "" && [string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
        set gated 1
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set target $net
      set net [[$driver findITerm A] getNet]
    }

    # A register on no gated branch would climb to the root, and a
    # branch buffer keeps Liberty's fanout limit of 8
    if {!$gated || $target eq "" || $target eq [$clock_pin getNet] || [llength [$target getITerms]] > 8} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $target
    incr moved
  }
  utl::info FLW 941 "early clock: $moved of [llength $registers] output registers moved up their branch"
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
