# ----------------------------------------------------------------------
# power_unannotated.tcl    drivers without parasitics, by kind
# ----------------------------------------------------------------------

# Reads the power check's netlists and SPEF as scripts/power.tcl does
# and sorts every driver that report_parasitic_annotation lists.

proc fail {message} {
  puts "power_unannotated: FAIL: $message"
  exit 1
}

# ======================================================================
# Design
# ======================================================================

if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_tag typ_1p20V_25C

foreach name {JPM_POWER_TOP JPM_POWER_BANK JPM_POWER_TOP_SPEF JPM_POWER_BANK_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name names no file"
  }
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner_tag}.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_${corner_tag}.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_${corner_tag}.lib
read_verilog $::env(JPM_POWER_BANK)
read_verilog $::env(JPM_POWER_TOP)
link_design jpm_top

set banks {u_bank0 u_bank1 u_bank2 u_bank3}
read_spef $::env(JPM_POWER_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(JPM_POWER_BANK_SPEF)
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# ======================================================================
# Procedures
# ======================================================================

# Leaf loads and ports on a pin's net, less antenna diodes
proc loads_of {net} {
  set loads {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_top_level_port]} {
      if {[get_property $pin direction] eq "output"} {
        lappend loads $pin
      }
    } elseif {[$pin is_leaf] && [$pin is_load] \
        && ![string match sg13g2_antenna* [get_property [$pin instance] ref_name]]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

proc level_of {name} {
  if {[regexp {^(u_bank[0-3])/} $name -> bank]} {
    return $bank
  }
  return top
}

# ======================================================================
# Kinds
# ======================================================================

set spare_pattern [expr {[info exists ::env(SPARE_PATTERN)] ? $::env(SPARE_PATTERN) : "spare_*"}]
set kinds {
  clock_load   "clock tree dummy loads"
  unused_port  "input ports without a load"
  dead_end     "other outputs without a load"
  loaded       "drivers with a load"
  spare        "spare cell outputs"
}
set levels [concat top $banks]
set counts [dict create]
set dead   [dict create]
set listed [dict create]

set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Found ([0-9]+) unannotated} $line -> found]} {
    set section missing
    continue
  } elseif {[regexp {^Found ([0-9]+) partially} $line -> partial]} {
    set section partial
    continue
  }
  if {$section ne "missing" || ![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL"} {
    fail "driver $driver is neither a pin nor a port"
  }
  set net [$pin net]
  set loaded [expr {$net ne "NULL" && [llength [loads_of $net]]}]
  set instance [lindex [split $driver /] end-1]

  # TritonCTS names its dummy loads clkloadN. Their outputs are left
  # open, because they only balance the tree's branches.
  if {[string match $spare_pattern $instance]} {
    set kind spare
  } elseif {$loaded} {
    set kind loaded
  } elseif {[$pin is_top_level_port]} {
    set kind unused_port
  } elseif {[string match clkload* $instance]} {
    set kind clock_load
  } else {
    set kind dead_end
  }
  dict incr counts "$kind [level_of $driver]"
  dict incr counts "$kind all"
  dict lappend listed $kind $driver
}
if {![info exists found] || ![info exists partial]} {
  fail "report_parasitic_annotation gave no counts"
}

# ======================================================================
# Dead logic
# ======================================================================

# A logic cell whose outputs reach no load is dead, and so is a cell
# whose every load is on a dead cell. Outputs that reach antenna diodes
# alone are annotated, since the diodes are in the SPEF, so every cell
# is looked at and not only the drivers listed above.
foreach instance [get_cells -hierarchical *] {
  set name [get_full_name $instance]
  set cell [get_property $instance ref_name]
  if {[string match $spare_pattern [lindex [split $name /] end]] || [string match clkload* [lindex [split $name /] end]] \
      || ![string match sg13g2_* $cell]} {
    continue
  }
  set outputs 0
  set loaded  0
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      incr outputs
      if {[$pin net] ne "NULL" && [llength [loads_of [$pin net]]]} {
        set loaded 1
      }
    }
  }
  $pins finish
  if {$outputs && !$loaded} {
    dict set dead $name $instance
  }
}

set work [dict values $dead]
while {[llength $work]} {
  set instance [lindex $work 0]
  set work [lrange $work 1 end]
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_load] || [$pin net] eq "NULL"} {
      continue
    }
    set drivers [[$pin net] connected_pin_iterator]
    while {[$drivers has_next]} {
      set driver [$drivers next]
      if {![$driver is_leaf] || ![$driver is_driver] || [dict exists $dead [get_full_name [$driver instance]]]} {
        continue
      }
      set alive 0
      set outputs [[$driver instance] pin_iterator]
      while {[$outputs has_next]} {
        set output [$outputs next]
        if {[$output is_driver] && [$output net] ne "NULL"} {
          foreach load [loads_of [$output net]] {
            if {[$load is_top_level_port] || ![dict exists $dead [get_full_name [$load instance]]]} {
              set alive 1
            }
          }
        }
      }
      $outputs finish
      if {!$alive} {
        dict set dead [get_full_name [$driver instance]] [$driver instance]
        lappend work [$driver instance]
      }
    }
    $drivers finish
  }
  $pins finish
}

# ======================================================================
# Report
# ======================================================================

puts [format "%-30s %8s %8s %8s %8s %8s %8s" kind {*}$levels all]
set bare 0
foreach {kind title} $kinds {
  set row {}
  foreach level [concat $levels all] {
    lappend row [expr {[dict exists $counts "$kind $level"] ? [dict get $counts "$kind $level"] : 0}]
  }
  puts [format "%-30s %8d %8d %8d %8d %8d %8d" $title {*}$row]
  puts "UNANNOTATED $kind [lindex $row end]"
  if {$kind ne "spare"} {
    incr bare [lindex $row end]
  }
}

set dead_cells [dict create]
dict for {name instance} $dead {
  dict incr dead_cells "[level_of $name] [get_property $instance ref_name]"
}
puts "UNANNOTATED dead_cells [dict size $dead]"
puts "UNANNOTATED partial $partial"
puts "power_unannotated: $found drivers without parasitics, $bare of them besides spare outputs"
puts "power_unannotated: [dict size $dead] cells drive only open outputs or other such cells:"
dict for {key count} $dead_cells {
  puts [format "  %-8s %-18s %4d" {*}$key $count]
}
puts "power_unannotated: $partial drivers partially annotated"

if {[info exists ::env(UNANNOTATED_LIST)]} {
  set stream [open $::env(UNANNOTATED_LIST) w]
  foreach {kind title} $kinds {
    if {[dict exists $listed $kind]} {
      foreach driver [dict get $listed $kind] {
        puts $stream "$kind $driver"
      }
    }
  }
  dict for {name instance} $dead {
    puts $stream "dead_cell $name [get_property $instance ref_name]"
  }
  close $stream
}
