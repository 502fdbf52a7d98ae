source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 7_route
set_propagated_clock [all_clocks]

# ROUND OUTPUTS
# Flat timing at FF (run clean-2, layout route-engine-3) left five round_data outputs
# 0.1 to 0.8 ps short of hold, and on layout route-engine-4 round_valid 4.1 ps short.
# Their budget counts from the clock's mean arrival, which flat timing takes over the
# tiles' registers too, about 20 ps later than over the engine's own, and each bit leaves
# its register through one inverter. Every round_data port and round_valid get one buffer
# between that inverter and the pin, about 10 ps at FF; the paths have over 400 ps of
# setup slack at SS.
set eco_buffer BUFx2_ASAP7_75t_L
set added_count 0
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
foreach port [get_ports {round_data* round_valid}] {
  set name [get_full_name $port]
  set suffix [string map {round_data {} round_valid valid [ {} ] {}} $name]
  set net [[$block findBTerm $name] getNet]
  insert_buffer -buffer_cell $eco_buffer -net [get_nets [$net getName]] \
    -buffer_name eco_round_hold_$suffix -net_name eco_round_hold_net_$suffix
  incr added_count
}
puts "eco: $added_count buffers on the round outputs"

# HOLD ON THE ROUTED WIRES
# Detailed routing can take a path repaired with margin on the global routes just short
# of hold (release 1.2's first build: a feeder scan path into a gated group, -0.08 ps at
# FF). Hold is repaired again on the extracted wires of the routed database.
set eco_hold_margin 5
set_dont_use $dont_use_cells
read_stage_parasitics 7_route
repair_timing -hold -hold_margin $eco_hold_margin

# Only the new cells move: the rest stay where they were routed.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $results/7_eco_drc.rpt
check_antennas

save_stage 7_eco

extract_stage 7_eco
align_output_budgets {read_stage_parasitics 7_eco}
report_stage 7_eco
