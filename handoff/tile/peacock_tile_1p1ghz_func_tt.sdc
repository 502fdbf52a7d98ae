# SPEED GRADE
# The 1.1 GHz grade, at a clk period of 909 ps. The layout and every
# other hand-off file serve both grades.
set clk_period 909

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# PORT BUDGETS
# Budgets count from the clock arrival at the register nearest the mean
# arrival of its clock at TT in the final layout, so this file serves TT only.
set outside [list -clock clk -reference_pin [get_pins {g_mult2.u_mult2.product_stage1[18]$_DFF_P_/CLK}]]

# Engine registers to tile input registers
set engine_inputs [get_ports {op_* bc_data cmd_valid cmd_pass cmd_count node_id}]
set_input_delay {*}$outside -max 600 $engine_inputs
set_input_delay {*}$outside -min 0 $engine_inputs

# The synchronous reset is not registered on entry and fans out to every flop,
# so the engine's reset pipeline gets less of the period than other inputs.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Tile output registers to engine registers
set engine_outputs [get_ports {cmd_done sum_*}]
set_output_delay {*}$outside -max 600 $engine_outputs
set_output_delay {*}$outside -min 0 $engine_outputs

# Internal ring
# A tile decodes the incoming word before its first register, and its output
# is a register that drives the next tile directly. The sending tile and the
# wire between tiles keep 400 ps (130 ps of it wire) in both grades, so the
# output budget is that wire and the next tile's decode, the period less 300 ps.
set_input_delay {*}$outside -max 400 [get_ports node_in_*]
set_input_delay {*}$outside -min 0 [get_ports node_in_*]
set_output_delay {*}$outside -max [expr {$clk_period - 300}] [get_ports node_out_*]
set_output_delay {*}$outside -min 0 [get_ports node_out_*]

# Register file read data
set file_data [get_ports {rfa_rdata rfb_rdata}]
set_input_delay {*}$outside -max 350 $file_data
set_input_delay {*}$outside -min 0 $file_data

# Register file address, enable and write ports
set file_controls [get_ports {rfa_ren rfa_raddr rfa_wen rfa_waddr rfa_wdata rfa_wmask
                              rfb_ren rfb_raddr rfb_wen rfb_waddr rfb_wdata rfb_wmask}]
set_output_delay {*}$outside -max 300 $file_controls
# The register files hold for 55 ps after their own clock (derated), and that
# clock is placed at least 45 ps ahead of the tile, so these outputs must hold
# 20 ps past the tile clock.
set_output_delay {*}$outside -min -20 $file_controls

# Scan
set_input_delay {*}$outside -max 500 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
