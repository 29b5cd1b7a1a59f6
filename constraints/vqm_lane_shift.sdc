# Statistics lane, scan shift mode
# Times are in ps and loads in fF.

# Shift clock
create_clock -name shift_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# Hold scan_en high, since this mode only shifts
set_case_analysis 1 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budget every port at 40% of the shift period
set outside [at_mean_arrival shift_clk]
set_input_delay {*}$outside -max 2000 [get_ports {in_* rst scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {in_* rst scan_en scan_in*}]
set_output_delay {*}$outside -max 2000 [get_ports {mu_* vif_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {mu_* vif_* scan_out*}]

# Derate cells and wires by 5% for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the line-buffer macros by 10%, because their Liberty is typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
