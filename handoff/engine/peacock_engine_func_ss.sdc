# SPEED GRADE
# The 1.0 GHz grade, at a clk period of 1000 ps. The layout and every
# other hand-off file serve both grades.
set clk_period 1000
# Every crossing and reset bound but rst_n's in func mode is 909 ps in both grades,
# so that the timing views, which restate a bound as a setup arc moved by the period
# less the bound, give the same arcs in both grades.
set crossing_bound 909

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# MODE
# Functional mode holds scan_en low, which closes every scan mux and opens the
# clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have typical views only, so they take 10% either way
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# PORT BUDGETS
# Budgets count from the clock arrival at the register nearest the mean
# arrival of its clock at SS in the final layout, so this file serves SS only.
set compute [list -clock clk -reference_pin [get_pins {u_eq_broadcast.bc_group[41]$_SDFF_PP0_/CLK}]]
set ring [list -clock ring_clk -reference_pin [get_pins {u_ring_master.u_request_fifo.g_entry[0].entry_data[29]$_SDFF_PP0_/CLK}]]

# Operand stream
set stream_in [get_ports {s_axis_tvalid s_axis_tdata s_axis_tlast}]
set_input_delay {*}$compute -max 400 $stream_in
set_input_delay {*}$compute -min 0 $stream_in
set_output_delay {*}$compute -max 400 [get_ports s_axis_tready]
set_output_delay {*}$compute -min 0 [get_ports s_axis_tready]

# Challenge
set challenge_in [get_ports {chal_valid chal_data}]
set_input_delay {*}$compute -max 500 $challenge_in
set_input_delay {*}$compute -min 0 $challenge_in
set_output_delay {*}$compute -max 500 [get_ports chal_ready]
set_output_delay {*}$compute -min 0 [get_ports chal_ready]

# Round and final words
set_input_delay {*}$compute -max 500 [get_ports round_ready]
set_input_delay {*}$compute -min 0 [get_ports round_ready]
set round_out [get_ports {round_valid round_data}]
set_output_delay {*}$compute -max 500 $round_out
set_output_delay {*}$compute -min 0 $round_out

# Register ring
set ring_in [get_ports {ring_in_data ring_in_frame}]
set_input_delay {*}$ring -max 2250 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_data ring_out_frame}]
set_output_delay {*}$ring -max 2250 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan chains 0 to 95 run on clk and chain 96 on ring_clk
set compute_chains {}
for {set chain 0} {$chain < 96} {incr chain} {
    lappend compute_chains "scan_in\[$chain\]"
}
set_input_delay {*}$compute -max 500 [get_ports $compute_chains]
set_input_delay {*}$compute -min 0 [get_ports $compute_chains]
set_output_delay {*}$compute -max 500 [get_ports [string map {scan_in scan_out} $compute_chains]]
set_output_delay {*}$compute -min 0 [get_ports [string map {scan_in scan_out} $compute_chains]]
set_input_delay {*}$ring -max 500 [get_ports {scan_in[96]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[96]}]
set_output_delay {*}$ring -max 500 [get_ports {scan_out[96]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[96]}]
set_input_delay {*}$compute -max 500 [get_ports scan_en]
set_input_delay {*}$compute -min 0 [get_ports scan_en]

# RESETS
# rst_n and ring_rst_n are asynchronous to both clocks. Each is bounded to the
# first flop of its three-stage synchronizer, and no clock launches it, so it
# has no hold check. The zero input delays only mark them as constrained
# inputs, and the maximum delays, counted from the pin, are their real bound.
set_input_delay {*}$compute 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

set compute_reset_sync [get_pins {u_reset_sync.stage[0]*/D}]
# rst_n into its clk synchronizer, within one clk period of the grade
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $compute_reset_sync
# rst_n has no launching clock
set_false_path -hold -from [get_ports rst_n] -to $compute_reset_sync

set ring_reset_sync [get_pins {u_ring_master.u_reset.u_ring_rst_sync.stage[0]*/D}]
# ring_rst_n into its ring_clk synchronizer, within the 909 ps crossing bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
# ring_rst_n has no launching clock
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync

# CROSSINGS
# clk and ring_clk have no phase relation. Every path between them starts at a
# register of the ring master and ends on a synchronizer, or leaves FIFO
# storage that is read only after its write pointer has been synchronized.
# Each is bounded by 909 ps, one clk period of the faster grade, without clock
# latency, so the bits of a
# Gray pointer or a FIFO word arrive within one destination cycle of each
# other, and none has a hold check.

# Reset notifications
set clk_reset_from [get_pins {u_reset_sync.stage[2]*/CLK}]
set clk_reset_to [get_pins {u_ring_master.u_reset.u_clk_done_sync.stage[0]*/D}]
# Synchronized clk reset into its ring_clk notification synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $clk_reset_from -to $clk_reset_to
# No hold check between unrelated clocks
set_false_path -hold -from $clk_reset_from -to $clk_reset_to

set ring_reset_from [get_pins {u_ring_master.u_reset.u_ring_rst_sync.stage[2]*/CLK}]
set ring_reset_to [get_pins {u_ring_master.u_reset.u_ring_done_sync.stage[0]*/D}]
# Synchronized ring reset into its clk notification synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_reset_from -to $ring_reset_to
# No hold check between unrelated clocks
set_false_path -hold -from $ring_reset_from -to $ring_reset_to

# Request FIFO, ring_clk to clk
set request_write_from [get_pins {u_ring_master.u_request_fifo.write_gray*/CLK}]
set request_write_to [get_pins {u_ring_master.u_request_fifo.u_write_gray_sync.stage[0]*/D}]
# Gray write pointer into its clk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $request_write_from -to $request_write_to
# No hold check between unrelated clocks
set_false_path -hold -from $request_write_from -to $request_write_to

set request_read_from [get_pins {u_ring_master.u_request_fifo.read_gray*/CLK}]
set request_read_to [get_pins {u_ring_master.u_request_fifo.u_read_gray_sync.stage[0]*/D}]
# Gray read pointer into its ring_clk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $request_read_from -to $request_read_to
# No hold check between unrelated clocks
set_false_path -hold -from $request_read_from -to $request_read_to

set request_words [get_pins {u_ring_master.u_request_fifo.g_entry*entry_data*/CLK}]
# Request words through the read multiplexer into clk registers
set_max_delay $crossing_bound -ignore_clock_latency -from $request_words -to [get_clocks clk]
# No hold check between unrelated clocks
set_false_path -hold -from $request_words -to [get_clocks clk]

# Response FIFO, clk to ring_clk
set response_write_from [get_pins {u_ring_master.u_response_fifo.write_gray*/CLK}]
set response_write_to [get_pins {u_ring_master.u_response_fifo.u_write_gray_sync.stage[0]*/D}]
# Gray write pointer into its ring_clk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $response_write_from -to $response_write_to
# No hold check between unrelated clocks
set_false_path -hold -from $response_write_from -to $response_write_to

set response_read_from [get_pins {u_ring_master.u_response_fifo.read_gray*/CLK}]
set response_read_to [get_pins {u_ring_master.u_response_fifo.u_read_gray_sync.stage[0]*/D}]
# Gray read pointer into its clk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $response_read_from -to $response_read_to
# No hold check between unrelated clocks
set_false_path -hold -from $response_read_from -to $response_read_to

set response_words [get_pins {u_ring_master.u_response_fifo.g_entry*entry_data*/CLK}]
# Response words through the read multiplexer into ring_clk registers
set_max_delay $crossing_bound -ignore_clock_latency -from $response_words -to [get_clocks ring_clk]
# No hold check between unrelated clocks
set_false_path -hold -from $response_words -to [get_clocks ring_clk]
