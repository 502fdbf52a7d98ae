source [file join [file dirname [info script]] setup.tcl]
load_stage final

write_abstract_lef -bloat_occupied_layers $results/$design.lef
