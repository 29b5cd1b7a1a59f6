# Murau-VQM top level, functional clocks
# Times are in ps and loads in fF. scan_en is left free here, so that the flow also repairs the shift paths.

# Core clock
create_clock -name core_clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AHB clock
create_clock -name ahb_clk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks ahb_clk]
set_clock_uncertainty -hold 8 [get_clocks ahb_clk]

# Bound the register crossing between core_clk and ahb_clk to one core period and drop its hold check.
# Both directions pass a four-phase handshake through two-flop synchronizers, and the address, data and read
# data that travel beside it are held until the synchronized request or acknowledge is seen.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budget the ports from the mean register arrival
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival ahb_clk]

# Core reset in
# rst_n is asynchronous and only enters the reset synchronizer: bound it to one core period, with no hold check.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Pixel stream in (west edge)
set_input_delay {*}$core_outside -max 380 [get_ports {s_axis_pix_tdata* s_axis_pix_tuser* s_axis_pix_tlast s_axis_pix_tvalid}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_pix_tdata* s_axis_pix_tuser* s_axis_pix_tlast s_axis_pix_tvalid}]
set_output_delay {*}$core_outside -max 380 [get_ports s_axis_pix_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_pix_tready]

# Previous blurred luma in (west edge)
set_input_delay {*}$core_outside -max 440 [get_ports {s_axis_prev_tdata* s_axis_prev_tlast s_axis_prev_tvalid}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_prev_tdata* s_axis_prev_tlast s_axis_prev_tvalid}]
set_output_delay {*}$core_outside -max 440 [get_ports s_axis_prev_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_prev_tready]

# Blurred luma out (east edge)
set_output_delay {*}$core_outside -max 430 [get_ports {m_axis_blur_tdata* m_axis_blur_tlast m_axis_blur_tvalid}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_blur_tdata* m_axis_blur_tlast m_axis_blur_tvalid}]
set_input_delay {*}$core_outside -max 430 [get_ports m_axis_blur_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_blur_tready]

# Score out (east edge)
set_output_delay {*}$core_outside -max 440 [get_ports {m_score_data* m_score_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_score_data* m_score_valid}]
set_input_delay {*}$core_outside -max 440 [get_ports m_score_ready]
set_input_delay {*}$core_outside -min 0 [get_ports m_score_ready]

# AHB-Lite slave (south edge)
set_input_delay {*}$ahb_outside -max 900 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay {*}$ahb_outside -max 900 [get_ports {hreadyout hrdata* hresp}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {hreadyout hrdata* hresp}]

# Scan ports, 40% of the core period (south edge)
set_input_delay {*}$core_outside -max 334 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 334 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Derate cells and wires by 5% for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros by 10%, because their Liberty is typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
