set design peacock_tile
set macro_lefs {}
set macro_libs {}
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set hook_dir [file join [file dirname $flow_dir] tools hooks]
source $flow_dir/common/kit.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl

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

# TIMING TARGETS
# Times in ps. The tree is held to half of the tile's skew limit, so routing has the
# rest. Hold keeps 10 ps in hand because the tile's hold reads a few ps worse in the
# engine's flat timing than alone.
set clock_max_skew 40
set setup_margin 10
set hold_margin 10
set power_recovery_margin 30
set route_least_slack -20

# CLOCK LIMITS
# The tile's share of the clock budget, at SS and FF, and the kit's clock-pin slew at TT.
set clock_latency_limit 350
set clock_skew_limit 80
set clock_slew_limit 60

# FILL
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SCAN
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9}}
set scan_max_length 400
set sync_first_stage {}

# SPARES
# Squares of 40 um cut the core into four, each within 28 um of its cluster as the
# engine's 50 um squares are within 35 um. The least count keeps the engine's density of
# 500 cells in 2,500 um2.
set spare_square 40
set spare_least 320
set spare_kinds {
  NAND2x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 4 INVx2_ASAP7_75t_L 4 AOI22x1_ASAP7_75t_L 2
  OAI22x1_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 2 DFFHQNx1_ASAP7_75t_L 2
}
set spare_move_limit 10
