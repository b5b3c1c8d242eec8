# ----------------------------------------------------------------------
# check_stage.tcl    constraints, macros and supplies of a placed level
# ----------------------------------------------------------------------

# Run through the ORFS 'run' target with JPM_LEVEL, JPM_MODE and
# JPM_STAGE set (JPM_SDC names another file to read). Any failure stops
# the session with an error.
set level $::env(JPM_LEVEL)
set mode  $::env(JPM_MODE)
set stage $::env(JPM_STAGE)

read_db $::env(RESULTS_DIR)/$stage.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

set failures {}

# ======================================================================
# Constraints read strictly
# ======================================================================

# Every object query in the SDC must match something: a name that
# matches nothing would leave its constraint out without a word.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::strict_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::strict_COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
set sdc $::env(JPM_CONSTRAINTS)/$mode.sdc
if {[info exists ::env(JPM_SDC)]} {
  set sdc $::env(JPM_SDC)
}
if {[catch {read_sdc $sdc} message]} {
  lappend failures "sdc: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::strict_$command ::$command
}

# ======================================================================
# Unconstrained endpoints and the rest of check_setup
# ======================================================================

# An input without an input delay passes when it is the source of a
# clock of some mode of this level, or when a set_max_delay bounds the
# paths from it (an asynchronous input), as the sign-off reads it. The
# files that the level's own files source count too, since a speed
# grade takes its shift clock and reset inputs from release 1's folder.
set exempt {}
set files [glob $::env(JPM_CONSTRAINTS)/*.sdc]
set read_files {}
while {[llength $files]} {
  set files [lassign $files file]
  if {$file in $read_files} {
    continue
  }
  lappend read_files $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match path} [regexp -all -inline -line {^source (constraints/\S+\.sdc)} $text] {
    lappend files $::env(JPM_ROOT)/$path
  }
  foreach {match port} [regexp -all -inline {create_clock[^\n]*\[get_ports ([^\]]+)\]} $text] {
    lappend exempt $port
  }
  foreach {match port} [regexp -all -inline {set_max_delay[^\n]*-from \[get_ports ([^\]]+)\]} $text] {
    lappend exempt $port
  }
}

set setup_report $::env(REPORTS_DIR)/check_setup_$mode.txt
check_setup -verbose > $setup_report
set file [open $setup_report]
set lines [split [string trim [read $file]] \n]
close $file
set findings [dict create]
set heading ""
foreach line $lines {
  if {[string match Warning* $line]} {
    set heading $line
    dict set findings $heading {}
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ([string match "*missing set_input_delay*" $heading] && $name in $exempt)} {
    continue
  }
  dict lappend findings $heading $name
}
dict for {heading names} $findings {
  if {[llength $names] || ![string match "*missing set_input_delay*" $heading]} {
    lappend failures "check_setup ($mode): $heading [lrange $names 0 2] (see $setup_report)"
  }
}
# ======================================================================
# Macros
# ======================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}

# ======================================================================
# Supplies
# ======================================================================

# Every supply pin of every instance sits on a supply net, and each
# supply net's grid reaches all of them.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {[incr open_pins] <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [[$iterm getMTerm] getSigType] net"
      }
    }
  }
}
if {$open_pins > 5} {
  lappend failures "... $open_pins supply pins off their nets in all"
}
if {$mode eq "func"} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "power grid $net: $message"
    }
  }
}

# ======================================================================
# Verdict
# ======================================================================

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $level $stage $mode: $failure"
  }
  utl::error FLW 950 "[llength $failures] check(s) failed on $level $stage ($mode)"
}
puts "PASS $level $stage $mode: constraints strict, check_setup clean, macros legal, supplies connected"
