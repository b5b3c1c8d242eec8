# ----------------------------------------------------------------------
# power.tcl    standard-cell power of one activity window
# ----------------------------------------------------------------------

# ======================================================================
# Design
# ======================================================================

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_tag typ_1p20V_25C

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner_tag}.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_${corner_tag}.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_${corner_tag}.lib

read_verilog $::env(JPM_POWER_BANK)
read_verilog $::env(JPM_POWER_TOP)
link_design jpm_top

foreach sdc $::env(JPM_POWER_CLOCK_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# ======================================================================
# Parasitics
# ======================================================================

set banks {u_bank0 u_bank1 u_bank2 u_bank3}

if {$::env(JPM_POWER_TOP_SPEF) ne ""} {
  read_spef $::env(JPM_POWER_TOP_SPEF)
}
foreach bank $banks {
  read_spef -path $bank $::env(JPM_POWER_BANK_SPEF)
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitics [sta::redirect_string_end]

# Spare cells' outputs are open, so their nets have no wire. They are
# counted apart from the drivers that should have parasitics.
set spare_pattern [expr {[info exists ::env(SPARE_PATTERN)] ? $::env(SPARE_PATTERN) : "spare_*"}]
set unannotated_drivers -1
set spare_drivers 0
set section none
foreach line [split $parasitics "\n"] {
  if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> count]} {
    set unannotated_drivers $count
    set section unannotated
  } elseif {[regexp {^Found [0-9]+ partially} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [string match "$spare_pattern" [lindex [split [string trim $line] /] end-1]]} {
    incr spare_drivers
  }
}
if {$unannotated_drivers < 0} {
  puts "POWER parasitics report has no count of unannotated drivers"
  exit 1
}
puts [format "POWER parasitics unannotated %d spare %d nets %d" [expr {$unannotated_drivers - $spare_drivers}] \
  $spare_drivers [llength [get_nets -hierarchical *]]]

# ======================================================================
# Activity
# ======================================================================

read_saif -scope $::env(JPM_POWER_SCOPE) $::env(JPM_POWER_SAIF)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

# Every origin line counts pins; only the SAIF's count as annotated
set annotated   0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin count]} {
    if {$origin eq "saif"} {
      incr annotated $count
    } elseif {$origin eq "unannotated"} {
      incr unannotated $count
    }
  }
}
puts [format "POWER annotation saif %d unannotated %d" $annotated $unannotated]

# ======================================================================
# Power by level
# ======================================================================

set scene [sta::cmd_scene]

proc total_mw {instances} {
  set sum 0.0
  foreach instance $instances {
    set sum [expr {$sum + 1e3 * [lindex [sta::instance_power $instance $::scene] 3]}]
  }
  return $sum
}

report_power

set design [lindex [sta::design_power $scene] 3]
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
puts [format "POWER macros %d" [llength $macros]]

# Each bank's own standard cells are its total less its four SRAMs
set banks_mw        0.0
set bank_macros_mw  0.0
foreach bank $banks {
  set bank_macros {}
  foreach macro $macros {
    if {[string match "$bank/*" [get_full_name $macro]]} {
      lappend bank_macros $macro
    }
  }
  set sram_mw [total_mw $bank_macros]
  set bank_mw [expr {[total_mw [get_cells $bank]] - $sram_mw}]
  set banks_mw [expr {$banks_mw + $bank_mw}]
  set bank_macros_mw [expr {$bank_macros_mw + $sram_mw}]
  puts [format "POWER level %s %.4f" $bank $bank_mw]
  puts [format "POWER sram_macros_in %s %d" $bank [llength $bank_macros]]
  puts [format "POWER sram_power_in %s %.4f" $bank $sram_mw]
}

set macros_mw [total_mw $macros]
set cells_mw  [expr {1e3 * $design - $macros_mw}]
set top_mw    [expr {$cells_mw - $banks_mw}]

puts [format "POWER level top %.4f" $top_mw]
puts [format "POWER sram_power_in top %.4f" [expr {$macros_mw - $bank_macros_mw}]]
puts [format "POWER level banks %.4f" $banks_mw]
puts [format "POWER cells %.4f" $cells_mw]
puts [format "POWER sram_macros %.4f" $macros_mw]
