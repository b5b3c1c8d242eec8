# ----------------------------------------------------------------------
# crossing_words.tcl    coherence of the words that cross between clocks
# ----------------------------------------------------------------------

# Sourced by flat_timing.tcl after its constraints are read and its
# clocks propagated. It uses the session's mode, summary channel, fail
# and figure.

# A Gray count is read coherently on the other clock only if no bit of
# one step reaches its synchronizer before a bit of the step before, so
# its bits' arrivals at the capture registers, launch and capture
# clocks included, must lie within one period of the clock on which it
# steps. A held word is taken two periods of the capture clock after
# the flag that qualifies it reaches the first stage of its
# synchronizer, so its bits must settle within those two periods.
# Each word is named by its launch registers (a synthesized netlist
# keeps a count's top bit under its binary or its Gray name), and its
# paths are those from them to the other clock. A netlist that keeps a
# unit's hierarchy names its registers with a slash.
#   name  kind  launch clock  capture clock  launch registers (regexp)
set crossing_words {
  cdc_read_gray      gray core_clk   fabric_clk {^u_cdc[./](read_gray|read_pointer\\?\[3)}
  release_gray       gray core_clk   fabric_clk {^u_scoreboard[./](release_gray|release_count)\\?\[}
  cdc_write_gray     gray fabric_clk core_clk   {^u_cdc[./](write_gray|write_pointer\\?\[3)}
  cdc_memory         held fabric_clk core_clk   {^u_cdc[./]memory}
  handed_counts      held fabric_clk core_clk   {^u_ingest[./]handed_count[01]}
  sweep_results      held core_clk   fabric_clk {^u_sweep[./](cycle_count|due_count|overdue)}
  bist_results       held core_clk   fabric_clk {^u_mbist[./]fail}
}

# Clock latency (ns) of each top register, by clock and instance name;
# the buffers' SRAMs are no registers of a word
set register_latency {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set name [sta::get_full_name [$pin instance]]
    if {[regexp {^u_bank[0-3]/} $name]} continue
    if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} continue
    dict set register_latency $clock $name [expr {[lindex [dict values $corners] 0] * 1e9}]
  }
}

# Spread of the top's register clock arrivals on one clock (ns), which
# no constraint bounds for the bits of one word
proc level_spread {clock} {
  set values [dict values [dict get $::register_latency $clock]]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

if {$mode ne "shift" && [sta::find_clock core_clk] ne "NULL" && [sta::find_clock fabric_clk] ne "NULL"} {
  foreach clock {core_clk fabric_clk} {
    if {![dict exists $register_latency $clock]} {
      fail "no register clock arrival on $clock"
    }
  }
  set instances {}
  foreach instance [sta::network_leaf_instances] {
    set name [sta::get_full_name $instance]
    if {![regexp {^u_bank[0-3]/} $name]} {
      lappend instances [list $name $instance]
    }
  }
  puts $summary "\nWords crossing between core_clk and fabric_clk (ns): worst path delay and its bound, launch and"
  puts $summary "capture clock arrivals of the word's bits, worst setup, the window (delay, both spreads and setup)"
  puts $summary "against the time the word has, and the window the bound allows with the top's register spreads"
  puts $summary [format "  %-15s %-4s %5s %6s %6s %13s %13s %6s %7s %7s %7s %s" \
                   word kind paths delay bound launch capture setup window allowed limit verdict]
  foreach {word kind launch_clock capture_clock pattern} $crossing_words {
    set launch_period  [expr {[[sta::find_clock $launch_clock] period] * 1e9}]
    set capture_period [expr {[[sta::find_clock $capture_clock] period] * 1e9}]
    set limit [expr {$kind eq "gray" ? $launch_period : 2 * $capture_period}]
    set paths 0
    set delay ""
    set bound ""
    set setup ""
    set launch  {}
    set capture {}
    foreach pair $instances {
      lassign $pair name instance
      if {![regexp $pattern $name]} continue
      if {![dict exists $register_latency $launch_clock $name]} continue
      foreach path_end [find_timing_paths -from [list $instance] -to [get_clocks $capture_clock] -path_delay max \
                          -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$path_end is_path_delay]} {
          fail "$word: the path from $name is not under a crossing bound"
          continue
        }
        set end [sta::get_full_name [[$path_end pin] instance]]
        if {![dict exists $register_latency $capture_clock $end]} {
          # An output port or a clock gate takes no part in the word
          continue
        }
        incr paths
        set path_delay [expr {[$path_end data_arrival_time] * 1e9}]
        set margin     [expr {[$path_end margin] * 1e9}]
        set path_bound [expr {[$path_end data_required_time] * 1e9 + $margin}]
        foreach {variable value function} [list delay $path_delay max bound $path_bound max setup $margin max] {
          set $variable [expr {[set $variable] eq "" ? $value : [tcl::mathfunc::$function [set $variable] $value]}]
        }
        lappend launch  [dict get $register_latency $launch_clock $name]
        lappend capture [dict get $register_latency $capture_clock $end]
      }
    }
    if {$paths == 0} {
      fail "$word: no path from its registers to $capture_clock"
      continue
    }
    set launch_low   [tcl::mathfunc::min {*}$launch]
    set launch_high  [tcl::mathfunc::max {*}$launch]
    set capture_low  [tcl::mathfunc::min {*}$capture]
    set capture_high [tcl::mathfunc::max {*}$capture]
    # Upper bounds: the latest bit at its worst delay against the
    # earliest bit at no delay
    set window  [expr {$delay + ($launch_high - $launch_low) + ($capture_high - $capture_low) + $setup}]
    set allowed [expr {$bound + [level_spread $launch_clock] + [level_spread $capture_clock] + $setup}]
    set verdict ok
    if {$window >= $limit} {
      set verdict "FAIL measured"
      fail [format "%s: two bits can be in flight, window %.3f ns on the layout against %.3f ns" $word $window $limit]
    }
    if {$allowed >= $limit} {
      set verdict [expr {$verdict eq "ok" ? "FAIL bound" : "$verdict and bound"}]
      fail [format "%s: two bits can be in flight under the %.3f ns bound, window %.3f ns with the top's register spreads (%.3f and %.3f ns) against %.3f ns" \
              $word $bound $allowed [level_spread $launch_clock] [level_spread $capture_clock] $limit]
    }
    figure crossing_${word}_delay_ns $delay
    figure crossing_${word}_window_ns $window
    figure crossing_${word}_allowed_ns $allowed
    puts $summary [format "  %-15s %-4s %5d %6.3f %6.3f %6.3f-%6.3f %6.3f-%6.3f %6.3f %7.3f %7.3f %7.3f %s" \
                     $word $kind $paths $delay $bound $launch_low $launch_high $capture_low $capture_high \
                     $setup $window $allowed $limit $verdict]
  }
  puts $summary [format "  top register spreads: core_clk %.3f, fabric_clk %.3f" [level_spread core_clk] [level_spread fabric_clk]]
} elseif {$mode ne "shift"} {
  fail "mode $mode has no core_clk and fabric_clk for the crossing words"
}
