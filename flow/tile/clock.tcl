source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place_detail
set_dont_use $dont_use_cells

# CLOCK TREE
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# Port budgets count from the mean arrival at the registers once the tree stands, so the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 5_clock
report_stage 5_clock
report_clock_skew >> $results/5_clock.rpt
report_clock_latency >> $results/5_clock.rpt
