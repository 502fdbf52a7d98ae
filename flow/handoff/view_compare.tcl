set kind $::env(KIND)
set level $::env(LEVEL)
set corner $::env(CORNER)
set design peacock_$level
set handoff_dir [file dirname [file normalize [info script]]]
source $handoff_dir/session.tcl

# DESIGN
# Flat timing holds the level as its netlist with its parasitics, and every tile of the
# engine as the tile's. The view stands alone in a top with the level's ports.
if {$kind eq "flat"} {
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
} else {
  read_kit_libraries $corner 0
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(WRAPPER)
  link_design view_top
}

# CONSTRAINTS
# Both sides take the hand-off SDC with its budgets counted from the clock edge at the
# port, since a reference register inside the block is not in the view. The view keeps
# what names ports, clocks and the design, as a chip's SDC would, and leaves out what
# names inner pins or the SRAMs. Its arcs carry the block's derates, so its cell is timed
# at 1.0, unless the view is one of release 1.0, whose delay arcs took the chip's.
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
set lines {}
foreach line [split $text \n] {
  if {$kind eq "view" && [regexp {get_pins|get_lib_cells|set_max_delay|set_false_path|\$macros} $line]} {
    continue
  }
  lappend lines $line
}
set context $::env(WORK)/context_${kind}.sdc
set handle [open $context w]
puts $handle [join $lines \n]
close $handle
set ::clock_tree_built 1
read_sdc $context
set_propagated_clock [all_clocks]
if {$kind eq "view" && ![info exists ::env(CHIP_DERATES)]} {
  set block [get_lib_cells -of_objects [get_cells u_block]]
  foreach side {early late} {
    set_timing_derate -$side -cell_delay 1.0 $block
  }
}

# PORT SLACKS
# The worst slack of the paths through a port; an untimed port reads as none.
proc slack {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  format %.3f $value
}

set report [open $::env(REPORT).part w]
puts $report "port\tdirection\tsetup_ps\thold_ps"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $report "[get_full_name $port]\t[get_property $port direction]\t[slack $port max]\t[slack $port min]"
}
close $report
file rename -force $::env(REPORT).part $::env(REPORT)

puts "view_compare $kind $level $corner: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
