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
extract_stage timing_view_$corner
write_timing_model -corner $corner -library_name ${design}_$corner $results/${design}_$corner.lib
