# SPEED GRADE
# The 1.1 GHz grade. Shift mode is the same in both grades.

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds scan_en high, so every scan flop loads its scan input and
# every clock gate is forced open by its test enable.
set_case_analysis 1 [get_ports scan_en]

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
# arrival of its clock at FF in the final layout, so this file serves FF only.
set outside [list -clock clk -reference_pin [get_pins {g_mult3.u_mult3.operand_a[8]$_SDFF_PP0_/CLK}]]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {cmd_done sum_* node_out_* scan_out}]
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Register file ports
set file_controls [get_ports {rfa_ren rfa_raddr rfa_wen rfa_waddr rfa_wdata rfa_wmask
                              rfb_ren rfb_raddr rfb_wen rfb_waddr rfb_wdata rfb_wmask}]
set_output_delay {*}$outside -max 2000 $file_controls
set_output_delay {*}$outside -min -20 $file_controls
