set level $::env(LEVEL)
set corner $::env(CORNER)
set design peacock_$level
set handoff_dir [file dirname [file normalize [info script]]]
source $handoff_dir/session.tcl

# DESIGN
# The view is written from the hand-off netlists and extraction, with every tile of the
# engine as its own netlist and parasitics, so that no view of a view goes into it.
read_kit_libraries $corner [expr {$level eq "engine"}]
if {$level eq "engine"} {
  read_verilog $::env(TILE_NETLIST)
}
read_verilog $::env(LEVEL_NETLIST)
link_design $design
read_spef $::env(LEVEL_SPEF)
if {$level eq "engine"} {
  foreach instance [get_cells -filter "ref_name == peacock_tile" *] {
    read_spef -path [get_full_name $instance] $::env(TILE_SPEF)
  }
}

# CONSTRAINTS
# The view is written from the flow's constraints without their driving cells, which
# write_timing_model would count into every arc, the clock's included.
#
# The writer leaves out exceptions with -to, so each reset bound, which runs from a port
# to its synchronizer, loses its -to and names the port alone. Each such port must reach
# nothing but those pins, which is checked once the constraints are read.
set constraints $::env(WORK)/constraints.sdc
set source [open $::env(SDC)]
set target [open $constraints w]
set widened {}
set bounds [dict create]
set values [dict create]
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    continue
  }
  # A bound can be a variable of the SDC (clk_period, crossing_bound), so the copy keeps
  # the value of every number or environment variable that the SDC sets.
  if {[regexp {^set (\w+) ([0-9.]+|\$::env\(\w+\))\s*$} $line -> name value]} {
    dict set values $name [subst $value]
  }
  if {[regexp {^(set_max_delay|set_false_path)(.*) -from \[get_ports (\w+)\] -to \$(\w+)\s*$} $line -> command options port targets]} {
    lappend widened $port $targets
    set line "$command$options -from \[get_ports $port\]"
    if {$command eq "set_max_delay" && [regexp {^ (\S+) -ignore_clock_latency$} $options -> bound]} {
      if {[regexp {^\$(\w+)$} $bound -> name] && [dict exists $values $name]} {
        set bound [dict get $values $name]
      }
      if {![string is double -strict $bound]} {
        error "timing view: the bound of $port, $bound, is not a number"
      }
      dict set bounds $port $bound
    }
  }
  puts $target $line
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
foreach {port targets} $widened {
  set allowed [lmap pin [set ::$targets] {get_full_name $pin}]
  foreach end [get_fanout -from [get_ports $port] -endpoints_only -flat -trace_arcs all] {
    if {[get_full_name $end] ni $allowed} {
      error "timing view: $port reaches [get_full_name $end], outside \$$targets"
    }
  }
}

write_timing_model -library_name ${design}_$::env(MODE)_$corner $::env(RAW_LIB)

# RESET BOUNDS
# The writer has no arc for a bound that ignores clock latency, and times each reset as
# an input of the clock that samples it. Its setup arc must therefore move by the latest
# clock arrival at the synchronizer and by the clock's period less the bound.
set notes [open $::env(NOTES) w]
dict for {port bound} $bounds {
  set latest -1e9
  set period ""
  foreach end [get_fanout -from [get_ports $port] -endpoints_only -flat -trace_arcs all] {
    set clock_pin [get_pins -of_objects [$end instance] -filter "is_register_clock==1"]
    set clock [lindex [get_property $clock_pin clocks] 0]
    set period [get_property $clock period]
    set latest [expr {max($latest, [lindex [clock_arrival $clock_pin [get_name $clock]] 1])}]
  }
  puts $notes [format "reset\t%s\t%.3f\t%.3f\t%s\t%s" $port [expr {$latest + $period - $bound}] $latest $period $bound]
}
close $notes
