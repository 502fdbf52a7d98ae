set level $::env(LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] $level setup.tcl]
set ::clock_tree_built 1
read_db $::env(DESIGN_DB)
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set routed [expr {[[$block findNet clk] getWire] ne "NULL"}]
if {$routed} {
  extract_stage clock_report
} else {
  estimate_parasitics -placement
}

# REGISTER CLOCK PINS
# Clock gates are left out, because they sit ahead of their own registers on purpose, and
# so are the spare flip-flops, whose clock pins are tied.
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![string match ICG* [get_property [$pin instance] ref_name]] && ![string match spare_* [get_full_name [$pin instance]]]} {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  error "clock report: no register clock pins"
}

proc corner_arrivals {corner sinks} {
  set arrivals {}
  foreach pin $sinks {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "clock report: no rising arrival at [get_full_name $pin] in $corner"
    }
    lappend arrivals [list [get_full_name $pin] $early $late]
  }
  return $arrivals
}

proc summary {arrivals} {
  set middles [lmap item $arrivals {expr {([lindex $item 1] + [lindex $item 2]) / 2}}]
  set least [tcl::mathfunc::min {*}$middles]
  set most [tcl::mathfunc::max {*}$middles]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set earliest [tcl::mathfunc::min {*}[lmap item $arrivals {lindex $item 1}]]
  set latest [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 2}]]
  return [list $least $most $mean $earliest $latest]
}

# REPORT
set report [open $::env(CLOCK_REPORT) w]
puts $report "clock clk, [llength $sinks] register clock pins, [expr {$routed ? {extracted} : {estimated}}] wires"
puts $report ""
puts $report [format "%-7s %9s %9s %9s %9s %15s %15s" corner min_ps max_ps mean_ps skew_ps early_min_ps late_max_ps]
set failed 0
foreach corner [lsearch -all -inline -not $corners tt] {
  lassign [summary [corner_arrivals $corner $sinks]] least most mean earliest latest
  set skew [expr {$most - $least}]
  puts $report [format "%-7s %9.1f %9.1f %9.1f %9.1f %15.1f %15.1f" \
    $corner $least $most $mean $skew $earliest $latest]
  if {$most > $clock_latency_limit || $skew > $clock_skew_limit} {
    set failed 1
  }
}
puts $report ""
puts $report "Latency is the midway of the early and late arrival, derates included, from the clk pin."
puts $report "The last two columns are the earliest early and the latest late arrival."

if {"tt" in $corners} {
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $sinks {
    with_output_to_variable text {report_slews -corner tt -digits 3 $pin}
    foreach {-> value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
      if {$value > $worst_slew} {
        set worst_slew $value
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $report ""
  puts $report [format "largest clock-pin slew at tt: %.1f ps at %s (limit %.0f ps)" \
    $worst_slew $worst_pin $clock_slew_limit]
  if {$worst_slew > $clock_slew_limit} {
    set failed 1
  }
}
close $report

puts [exec cat $::env(CLOCK_REPORT)]
if {$failed} {
  puts "FAIL clock_tree: over the latency, skew or slew limit"
} else {
  puts "PASS clock_tree"
}
