source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)
if {$corners ne [list $corner]} {
  error "timing view $corner needs a session with that corner alone, not $corners"
}
read_db $results/final.odb

# The view is written from the constraints without their driving cells, which
# write_timing_model would count into every arc, the clock's included.
#
# The writer leaves out exceptions with -to, so the reset bounds, which run from a port
# to its synchronizer, lose their -to and name the port alone. They would otherwise
# become ordinary setup and hold arcs, and rst_n was 357 ps and ring_rst_n 3,970 ps
# looser at SS than in flat timing. Each port must reach nothing but those pins, which
# is checked once the constraints are read.
set constraints $results/timing_view_$corner.sdc
set source [open $::env(SDC)]
set target [open $constraints w]
set widened {}
set bounds [dict create]
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    continue
  }
  if {[regexp {^(set_max_delay|set_false_path)(.*) -from \[get_ports (\w+)\] -to \$(\w+)\s*$} $line -> command options port targets]} {
    lappend widened $port $targets
    set line "$command$options -from \[get_ports $port\]"
    if {$command eq "set_max_delay" && [regexp {^ (\S+) -ignore_clock_latency$} $options -> bound]} {
      dict set bounds $port $bound
    }
  }
  puts $target $line
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $constraints

foreach {port targets} $widened {
  set allowed [lmap pin [set ::$targets] {get_full_name $pin}]
  foreach end [get_fanout -from [get_ports $port] -endpoints_only -flat -trace_arcs all] {
    if {[get_full_name $end] ni $allowed} {
      error "timing view: $port reaches [get_full_name $end], outside \$$targets"
    }
  }
}
set_kit_wire_rc
set_propagated_clock [all_clocks]

# The router's own extraction gives about 9% more capacitance than sign-off's, which
# made the view's minimum clock-to-output up to 10 ps late at SS. The view therefore
# reads the hand-off extraction.
read_spef $::env(VIEW_SPEF)
set view $results/${design}_$corner.lib
write_timing_model -corner $corner -library_name ${design}_$corner $view.part

# RESET BOUNDS
# The writer has no arc for a bound that ignores clock latency, and times each reset as
# an input of the clock that samples it. Its setup arc is therefore moved by the latest
# clock arrival at the synchronizer and by the clock's period less the bound, which
# makes the arc the bound itself.
set offsets [dict create]
dict for {port bound} $bounds {
  set latest -1e9
  set period ""
  foreach end [get_fanout -from [get_ports $port] -endpoints_only -flat -trace_arcs all] {
    set clock_pin [get_pins -of_objects [$end instance] -filter "is_register_clock==1"]
    set clock [lindex [get_property $clock_pin clocks] 0]
    set period [get_property $clock period]
    with_output_to_variable text {report_arrival -digits 3 $clock_pin}
    if {![regexp [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} [get_name $clock]] $text -> early late]} {
      error "timing view: no clock arrival at [get_full_name $clock_pin]"
    }
    set latest [expr {max($latest, $late)}]
  }
  dict set offsets $port [expr {$latest + $period - $bound}]
  puts [format "timing view: %s setup arc moved by %.2f ps (clock arrival %.2f ps, period %s, bound %s)" \
    $port [dict get $offsets $port] $latest $period $bound]
}

set source [open $view.part]
set target [open $view w]
set port ""
set in_setup 0
set moved 0
foreach line [split [read -nonewline $source] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set port $name
  }
  if {[string match "*timing_type : setup_rising;*" $line]} {
    set in_setup [dict exists $offsets $port]
  } elseif {[string match "*timing_type :*" $line]} {
    set in_setup 0
  }
  if {$in_setup && [regexp {^(\s*(?:values\()?)"([-0-9.,]+)"(.*)$} $line -> head numbers tail]} {
    set offset [dict get $offsets $port]
    set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value + $offset}]}] ,]
    set line "$head\"$numbers\"$tail"
    incr moved
  }
  puts $target $line
}
close $source
close $target
file delete $view.part
if {$moved != 16 * [dict size $offsets]} {
  error "timing view: moved $moved rows of reset setup arcs, expected [expr {16 * [dict size $offsets]}]"
}
