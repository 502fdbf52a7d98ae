source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)
if {$corners ne [list $corner]} {
  error "timing view $corner needs a session with that corner alone, not $corners"
}
read_db $results/final.odb

# The view is written from the constraints without their driving cells, which
# write_timing_model would count into every arc, the clock's included.
set constraints $results/timing_view_$corner.sdc
set source [open $::env(SDC)]
set target [open $constraints w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $constraints
set_kit_wire_rc
set_propagated_clock [all_clocks]

# The router's own extraction gives about 9% more capacitance than sign-off's, which
# made the engine's scan outputs through the tile up to 13 ps early for hold in the
# engine's view. The view therefore reads the hand-off extraction.
read_spef $::env(VIEW_SPEF)
write_timing_model -corner $corner -library_name ${design}_$corner $results/${design}_$corner.lib
