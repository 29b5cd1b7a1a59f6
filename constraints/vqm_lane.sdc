# Statistics lane, functional clock
# Times are in ps and loads in fF. scan_en is left free here, so that the flow also repairs the shift paths.

# Core clock
create_clock -name core_clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budget the ports from the mean register arrival
set outside [at_mean_arrival core_clk]

# Pixel beats and reset in, window means out (west edge)
set_input_delay {*}$outside -max 300 [get_ports {in_* rst}]
set_input_delay {*}$outside -min 0 [get_ports {in_* rst}]
set_output_delay {*}$outside -max 300 [get_ports mu_*]
set_output_delay {*}$outside -min 0 [get_ports mu_*]

# Fidelity terms out (east edge)
set_output_delay {*}$outside -max 300 [get_ports vif_*]
set_output_delay {*}$outside -min 0 [get_ports vif_*]

# Scan ports, 40% of the period
set_input_delay {*}$outside -max 334 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 334 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Derate cells and wires by 5% for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the line-buffer macros by 10%, because their Liberty is typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
