source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place_detail

# One corner a session, and ideal input drivers, so that neither the other corner's
# clock-to-output nor the port's driving cell leaks into the view's arcs.
set corner $::env(CORNER)
set_drive 0 [all_inputs]
write_timing_model -corner $corner -library_name ${design}_$corner $results/${design}_$corner.lib
