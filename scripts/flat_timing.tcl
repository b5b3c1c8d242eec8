# ----------------------------------------------------------------------
# flat_timing.tcl    one mode and corner of the flat top
# ----------------------------------------------------------------------

set mode           $::env(FLAT_MODE)
set corner         $::env(FLAT_CORNER)
set banks          {u_bank0 u_bank1 u_bank2 u_bank3}
set failures       {}
set path_count     10
set boundary_count 3

proc fail {reason} {
  lappend ::failures $reason
  puts "FLAT FAIL: $reason"
}

set start [clock seconds]

proc stage {name} {
  puts "FLAT stage $name at [expr {[clock seconds] - $::start}] s"
}

proc figure {name value} {
  puts [format "FIGURE flat_%s_%s_%s %.3f" $name $::mode $::corner $value]
}

set summary [open $::env(FLAT_REPORT) w]
puts $summary "Flat timing of jpm_top, mode $mode, corner $corner"

# ======================================================================
# Libraries
# ======================================================================

# The fast cells are characterized at -40 C and the SRAMs at -55 C,
# the nearest pair that the PDK offers, as in the flow.
set library_corners {
  slow {slow_1p08V_125C  slow_1p08V_125C}
  fast {fast_1p32V_m40C  fast_1p32V_m55C}
  typ  {typ_1p20V_25C    typ_1p20V_25C}
}
lassign [dict get $library_corners $corner] cell_corner sram_corner

# The standard cells' Liberty is the flow platform's, as the flow and
# sign-off read it (revision 0.1.3). The PDK's own copy is a later
# revision (0.1.4), which the design is not closed against. It is read
# only where FLAT_CELL_LIBRARY_DIR names it (make liberty_compare).
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $::env(FLAT_CELL_LIBRARY_DIR)/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach library $libraries {
  read_liberty $library
}

# Revision of the standard cells
set stream [open [lindex $libraries 0]]
set header [read $stream 4000]
close $stream
if {![regexp {\$Revision: ([0-9.]+) \$} $header -> revision]} {
  set revision unknown
}
puts "FLAT cell library revision $revision"

# ======================================================================
# Netlists
# ======================================================================

stage netlists

read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes jpm_top

foreach bank $banks {
  set instance [sta::find_instance $bank]
  if {$instance eq "NULL"} {
    fail "no instance $bank in the top"
  } elseif {[[$instance cell] name] ne "jpm_bank" || [$instance is_leaf]} {
    fail "$bank is not linked to the bank's netlist"
  }
}

# Black boxes
set leaf_count  0
set black_boxes {}
foreach instance [sta::network_leaf_instances] {
  incr leaf_count
  if {[$instance liberty_cell] eq "NULL"} {
    lappend black_boxes "[sta::get_full_name $instance] ([[$instance cell] name])"
  }
}
puts "FLAT leaf instances $leaf_count"
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] instances without a Liberty cell, first [lindex $black_boxes 0]"
}

# ======================================================================
# Antenna diodes
# ======================================================================

stage diodes

# The flow writes its final netlist without physical-only cells, but the
# antenna diodes stay in the extraction, often in the middle of a net's
# resistor chain. Each diode is put back on its net before the SPEF is
# read, else the chain breaks there and the loads beyond it lose their
# wire delay.
set restored_cells {sg13g2_antennanp}

proc spef_diodes {spef} {
  set names   {}
  set diodes  {}
  set members {}
  set stream [open $spef]
  while {[gets $stream line] >= 0} {
    # Names keep their SPEF escapes, so fields are cut by regexp, not
    # taken as Tcl lists
    set fields [regexp -all -inline {\S+} $line]
    if {[string match {\*[0-9]*} $line]} {
      dict set names [lindex $fields 0] [lindex $fields 1]
    } elseif {[string match {\*D_NET *} $line]} {
      set members {}
    } elseif {[string match {\*I *} $line]} {
      set node [lindex $fields 1]
      set split [string last : $node]
      set instance [string range $node 0 [expr {$split - 1}]]
      if {[dict exists $names $instance]} {
        set instance [dict get $names $instance]
      }
      set cell [lindex $fields [expr {[lsearch -exact $fields *D] + 1}]]
      lappend members [list $instance [string range $node [expr {$split + 1}] end] $cell]
    } elseif {$line eq "*CAP"} {
      foreach member $members {
        if {[lindex $member 2] in $::restored_cells} {
          lappend diodes [list $member $members]
        }
      }
    }
  }
  close $stream
  return $diodes
}

# Turns a SPEF instance name into the timer's. The bank's netlist is
# flat, so a slash in a SPEF name belongs to the name, as the bracket
# escapes do, and every other escape is dropped.
proc spef_to_sta {name} {
  regsub -all {\\/} $name / name
  regsub -all {\\([^][])} $name {\1} name
  return [string map {/ \\/} $name]
}

# Puts back the diodes of one SPEF under one instance path
proc restore_diodes {diodes path} {
  set prefix [expr {$path eq "" ? "" : "$path/"}]
  set count 0
  foreach diode $diodes {
    lassign $diode member members
    lassign $member instance pin cell
    set instance [spef_to_sta $instance]
    if {[sta::find_instance $prefix$instance] ne "NULL"} continue
    set net "NULL"
    foreach other $members {
      set found [sta::find_pin $prefix[spef_to_sta [lindex $other 0]]/[lindex $other 1]]
      if {$found ne "NULL"} {
        set net [$found net]
        break
      }
    }
    if {$net eq "NULL"} {
      fail "no net in the netlist for the diode $prefix$instance"
      continue
    }
    make_instance $prefix$instance $cell
    connect_pin $net $prefix$instance/$pin
    incr count
  }
  return $count
}

set top_diodes  [spef_diodes $::env(FLAT_TOP_SPEF)]
set bank_diodes [spef_diodes $::env(FLAT_BANK_SPEF)]
set restored    [restore_diodes $top_diodes ""]
foreach bank $banks {
  incr restored [restore_diodes $bank_diodes $bank]
}
puts "FLAT diodes restored $restored"

# ======================================================================
# Parasitics
# ======================================================================

stage parasitics

# The corner's SPEF files go into one named set, which the corner's
# scene then takes. In this OpenSTA each read_spef -corner replaces the
# corner's parasitics, so after the four bank reads only u_bank3 was
# annotated.
read_spef -name $corner $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -name $corner -path $bank $::env(FLAT_BANK_SPEF)
}
define_scene $corner -liberty $libraries -spef $corner

# A driver whose net has no load needs no parasitics (the clock tree's
# dummy loads, unused input ports). Every other driver must be fully
# annotated, up to the stated count.
proc has_load {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || [$pin net] eq "NULL"} {
    return 0
  }
  set pins [[$pin net] connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      set loaded 1
      break
    }
  }
  $pins finish
  return $loaded
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set section    ""
set missing    {}
set partial    {}
set unloaded   0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section missing
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "missing" && ![has_load $driver]} {
      incr unloaded
    } elseif {$section ne ""} {
      lappend $section $driver
    }
  }
}
set unannotated [expr {[llength $missing] + [llength $partial]}]
puts "FLAT drivers without loads $unloaded"
puts "FLAT drivers unannotated [llength $missing], partially [llength $partial]"
puts $summary "\nParasitics: [llength $missing] drivers unannotated, [llength $partial] partially, $unloaded without a load (not counted)"
foreach driver [lrange [concat $missing $partial] 0 19] {
  puts $summary "  $driver"
}
if {$unannotated > $::env(FLAT_UNANNOTATED_MAX)} {
  fail "$unannotated drivers not fully annotated, more than $::env(FLAT_UNANNOTATED_MAX), first [lindex [concat $missing $partial] 0]"
}

# ======================================================================
# Constraints
# ======================================================================

stage constraints

# The port budgets take their reference from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

# The bank's own func mode holds its macros' BIST clocks at 0 as the
# top's does for the buffers. The top's SDC sees the bank as one cell,
# so the flat func mode adds the bank's half here.
if {$mode eq "func"} {
  set bist_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] -filter "lib_pin_name == A_BIST_CLK"]
  if {[llength $bist_clocks] != 16} {
    fail "[llength $bist_clocks] bank BIST clock pins found, not 16"
  }
  set_case_analysis 0 $bist_clocks
}

foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $summary "Port budgets of $clock count from $pin"
}

# ======================================================================
# Slack
# ======================================================================

stage slack

set no_path 1e29
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

foreach {name value} [list setup_wns_ns $setup_wns setup_tns_ns $setup_tns hold_wns_ns $hold_wns hold_tns_ns $hold_tns] {
  if {abs($value) > $no_path} {
    fail "no constrained path for $name"
    continue
  }
  figure $name $value
}
if {$setup_wns < 0} {
  fail "setup slack $setup_wns ns"
}
if {$hold_wns < 0} {
  fail "hold slack $hold_wns ns"
}

# ======================================================================
# Paths across the bank boundary
# ======================================================================

stage boundary

# The slack at a leaf pin is that of the worst path through it. Every
# path through a bank's load on a net that enters the bank crosses into
# it, and every path through a top load on a net that leaves a bank
# crosses out of it, so the pins' slacks take the place of a -through
# search over every bank pin, which did not end within the time-out.
# Clock pins are left out, because a search through the bank's clock
# root did not end either.
proc boundary_loads {direction} {
  set loads {}
  foreach pin [get_pins -of_objects [get_cells $::banks] -filter "direction == $direction"] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {![$other is_leaf] || ![$other is_load] || [sta::is_clock $other]} continue
      set inside [regexp {^u_bank[0-3]/} [sta::get_full_name $other]]
      if {$inside == ($direction eq "input")} {
        dict set loads [sta::get_full_name $other] $other
      }
    }
    $pins finish
  }
  return [dict values $loads]
}

# The pins given, worst slack first, as {slack pin} pairs
proc ranked {pins property} {
  set found {}
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      lappend found [list $slack $pin]
    }
  }
  return [lsort -real -index 0 $found]
}

# The scoreboard check leaves every bank and comes back to it in the
# same cycle. From release 2.0 it takes two (FLAT_CHECK_CYCLES=2): the
# next read address into the top's match registers, and the hold from
# those registers back to the bank.
set check_out [get_pins {u_bank*/sb_req u_bank*/sb_addr[*]}]
set check_in  [get_pins u_bank*/sb_hold]

set check_cycles [expr {[info exists ::env(FLAT_CHECK_CYCLES)] ? $::env(FLAT_CHECK_CYCLES) : 1}]
switch -- $check_cycles {
  1       { set check_segments [list check [list -through $check_out -through $check_in]] }
  2       { set check_segments [list check_ahead [list -through $check_out] check_read [list -through $check_in]] }
  default { fail "FLAT_CHECK_CYCLES is $check_cycles, not 1 or 2"; set check_segments {} }
}

proc check_worst {side through} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side {*}$through] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set into_bank [boundary_loads input]
set from_bank [boundary_loads output]
puts "FLAT boundary loads [llength $into_bank] into the banks, [llength $from_bank] from them"

puts $summary "\nWorst slack (ns)"
puts $summary [format "  %-18s %9s %9s" paths setup hold]
puts $summary [format "  %-18s %9.3f %9.3f" all $setup_wns $hold_wns]
set worst_pins {}
foreach name {into_bank from_bank} {
  set setup [ranked [set $name] slack_max]
  set hold  [ranked [set $name] slack_min]
  if {![llength $setup] || ![llength $hold]} {
    fail "no timed path $name"
    continue
  }
  figure ${name}_setup_ns [lindex $setup 0 0]
  figure ${name}_hold_ns [lindex $hold 0 0]
  puts $summary [format "  %-18s %9.3f %9.3f" [string map {_ " "} $name] [lindex $setup 0 0] [lindex $hold 0 0]]
  foreach pair [lrange $setup 0 [expr {$boundary_count - 1}]] {
    lappend worst_pins max [lindex $pair 1]
  }
  foreach pair [lrange $hold 0 [expr {$boundary_count - 1}]] {
    lappend worst_pins min [lindex $pair 1]
  }
}
set check_setup ""
set check_hold  ""
foreach {segment through} $check_segments {
  set setup [check_worst max $through]
  set hold  [check_worst min $through]
  if {$setup eq "" || $hold eq ""} {
    # Scan shift times only the chains
    if {$mode ne "shift"} {
      fail "no timed path of the scoreboard check[expr {$segment eq "check" ? "" : " ([string map {_ " "} $segment])"}]"
    }
    continue
  }
  figure ${segment}_setup_ns $setup
  figure ${segment}_hold_ns $hold
  puts $summary [format "  %-18s %9.3f %9.3f" [expr {$segment eq "check" ? "scoreboard check" : [string map {_ " "} $segment]}] $setup $hold]
  if {$check_setup eq "" || $setup < $check_setup} {
    set check_setup $setup
  }
  if {$check_hold eq "" || $hold < $check_hold} {
    set check_hold $hold
  }
}

# The worst of both cycles under the name of the single one
if {[llength $check_segments] > 2 && $check_setup ne ""} {
  figure check_setup_ns $check_setup
  figure check_hold_ns $check_hold
}

# ======================================================================
# Paths into bank registers
# ======================================================================

stage bank_endpoints

# The bank signs off with almost no setup slack, and here its registers
# see the top's clock tree, so the worst path that ends inside a bank
# is reported on its own
set bank_ends {}
foreach pin [sta::endpoints] {
  if {[regexp {^u_bank[0-3]/} [sta::get_full_name $pin]]} {
    lappend bank_ends $pin
  }
}
puts "FLAT bank endpoints [llength $bank_ends]"

# Slack and end pin of the worst path into a bank. A path end found is
# freed by the next search, so it is read at once.
proc bank_worst {side} {
  set path_end [lindex [find_timing_paths -path_delay $side -to $::bank_ends -sort_by_slack] 0]
  if {$path_end eq ""} {
    return {}
  }
  return [list [get_property $path_end slack] [get_property $path_end endpoint]]
}

set bank_setup [bank_worst max]
set bank_hold  [bank_worst min]
if {![llength $bank_setup] || ![llength $bank_hold]} {
  fail "no timed path ends inside a bank"
} else {
  lassign $bank_setup bank_setup_slack bank_setup_end
  figure bank_setup_ns $bank_setup_slack
  figure bank_hold_ns [lindex $bank_hold 0]
  puts $summary [format "  %-18s %9.3f %9.3f" "bank endpoints" $bank_setup_slack [lindex $bank_hold 0]]
  puts $summary "Worst setup path into a bank ends at [get_full_name $bank_setup_end]"
}

# ======================================================================
# Clock latency
# ======================================================================

stage latency

# Mean, earliest and latest clock arrival at the registers of each
# level, and at the SRAMs apart. Clock gates are not counted.
set groups {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set name [sta::get_full_name $pin]
    set level top
    if {[regexp {^(u_bank[0-3])/} $name -> bank]} {
      set level $bank
    }
    set kind register
    if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} {
      set kind sram
    }
    set latency [expr {[lindex [dict values $corners] 0] * 1e9}]
    dict lappend groups [list $clock $level $kind] $latency
  }
}

puts $summary "\nClock latency (ns)"
puts $summary [format "  %-11s %-8s %-9s %6s %7s %7s %7s" clock level sinks count mean min max]
set means {}
foreach key [lsort [dict keys $groups]] {
  lassign $key clock level kind
  set values [dict get $groups $key]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $summary [format "  %-11s %-8s %-9s %6d %7.3f %7.3f %7.3f" $clock $level $kind [llength $values] $mean $low $high]
  if {$kind eq "register"} {
    dict set means $clock $level $mean
  }
}

# Offset of each bank's registers from the top's, on the clock that
# reaches both
dict for {clock levels} $means {
  if {![dict exists $levels top]} continue
  foreach bank $banks {
    if {![dict exists $levels $bank]} continue
    set offset [expr {[dict get $levels $bank] - [dict get $levels top]}]
    figure ${bank}_latency_offset_ns $offset
  }
}

# ======================================================================
# Words that cross between the core and fabric clocks
# ======================================================================

stage crossing_words
source [file join [file dirname [info script]] crossing_words.tcl]

# ======================================================================
# Worst paths
# ======================================================================

stage paths

close $summary
set report $::env(FLAT_REPORT)
set options [list -group_path_count $path_count -format full_clock_expanded -fields {slew capacitance fanout} -digits 3]

report_checks -path_delay max {*}$options >> $report
report_checks -path_delay min {*}$options >> $report

# One path through each of the worst boundary pins
set options [list -format full_clock_expanded -fields {slew capacitance fanout} -digits 3]
foreach {side pin} $worst_pins {
  report_checks -path_delay $side -through $pin {*}$options >> $report
}
foreach {segment through} $check_segments {
  foreach side {max min} {
    report_checks -path_delay $side {*}$through {*}$options >> $report
  }
}
if {[info exists bank_setup_end]} {
  report_checks -path_delay max -to $bank_setup_end {*}$options >> $report
}

# ======================================================================
# Verdict
# ======================================================================

stage verdict

puts "FLAT DONE $mode $corner failures [llength $failures]"
