source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $::env(ROUTED_STAGE)
set_propagated_clock [all_clocks]

# FILL
# Plain fillers only, because decap cells laid after routing can break spacing to the
# wires above them.
filler_placement $filler_cells
global_connect
check_placement -verbose

# FINAL DATABASE
save_stage final
write_verilog $results/final.v

# FINAL TIMING
extract_stage final
align_output_budgets {read_stage_parasitics final}
report_stage final
report_power -corner ss >> $results/final.rpt
