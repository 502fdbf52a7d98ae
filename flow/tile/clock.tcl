source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place_detail
set_dont_use $dont_use_cells

# PORT BUFFERS
# Every input gets a buffer ahead of its logic, which sign-off asks of each switching
# port. The outputs are driven by their registers' own output stages.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

# CLOCK TREE
# The router's own options for the tree, a bound on skew among them, come from a hook.
set clock_tree_options {}
set hook $hook_dir/clock_tree.tcl
if {[file exists $hook]} {
  source $hook
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {*}$clock_tree_options

# Port budgets count from the mean arrival at the registers once the tree stands, so the
# constraints are read again with the tree marked as built and its wires estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
align_output_budgets {estimate_parasitics -placement}

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin

# POWER RECOVERY
# At 909 ps the tile closes with tens of ps to spare at SS, and synthesis sized its logic
# for less, so cells on paths with slack beyond the margin are made smaller again. The
# 1.0 GHz grade holds the tile's power to release 1.0's.
repair_timing -recover_power 100 -setup_margin $power_recovery_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 5_clock
report_stage 5_clock
