set design peacock_tile
set macro_lefs {}
set macro_libs {}
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/scan.tcl

set_thread_count 4

# LAYERS
set top_layer M6
set signal_layers M2-$top_layer
set clock_layers M4-$top_layer
set supply_pin_layer M6
set supply_top_layer M6
set pin_layer M5

# FLOORPLAN TARGETS
set utilization_target 0.58
set utilization_limit 0.70
set pin_sides {{* north}}
set centred_pins {clk}
set macro_orients {}
set macro_halo 0

# SCAN
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9}}
set scan_max_length 400
set sync_first_stage {}
