source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_clock
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_report_file $results/6_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
align_output_budgets {estimate_parasitics -global_routing}
repair_design
long_net_trees
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
long_net_trees
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
save_stage 6_global_route
report_stage 6_global_route

# Detailed routing starts only from global routes without overflow, which global_route
# refuses by itself, and with setup near the target.
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts [format "global route: worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
if {$worst_setup < $route_least_slack || $worst_hold < 0} {
  error "timing on global routes is too far from closure for detailed routing"
}

# DETAILED ROUTE
detailed_route -output_drc $results/7_route_drc.rpt
check_antennas

save_stage 7_route

# ROUTED TIMING
# The database and the DEF are written first, because extraction drops the router's patches.
extract_stage 7_route
align_output_budgets {read_stage_parasitics 7_route}
report_stage 7_route
