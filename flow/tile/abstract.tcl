source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place_detail

write_abstract_lef -bloat_occupied_layers $results/$design.lef
