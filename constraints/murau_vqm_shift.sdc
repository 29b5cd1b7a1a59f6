# Murau-VQM top level, scan shift mode
# Times are in ps and loads in fF.

# Shift clocks
# Both clock ports carry the same shift waveform, so the chains may pass between the two trees.
create_clock -name shift_clk -period 5000 [get_ports clk]
create_clock -name shift_hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {shift_clk shift_hclk}]
set_clock_uncertainty -hold 8 [get_clocks {shift_clk shift_hclk}]

# Hold scan_en high, since this mode only shifts
set_case_analysis 1 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budget the ports at 40% of the shift period
set core_outside [at_mean_arrival shift_clk]
set ahb_outside [at_mean_arrival shift_hclk]
set core_inputs [get_ports {rst_n s_axis_pix_tdata* s_axis_pix_tuser* s_axis_pix_tlast s_axis_pix_tvalid
  s_axis_prev_tdata* s_axis_prev_tlast s_axis_prev_tvalid m_axis_blur_tready m_score_ready scan_en scan_in*}]
set core_outputs [get_ports {s_axis_pix_tready s_axis_prev_tready m_axis_blur_tdata* m_axis_blur_tlast
  m_axis_blur_tvalid m_score_data* m_score_valid scan_out*}]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ahb_outside -max 2000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 2000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Core reset in
# rst_n is asynchronous and only enters the reset synchronizer: bound it to one shift period, with no removal check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# AHB requests into the core's register bus
# These D inputs are not selected while scan_en is high, and in functional mode they are the synchronized
# crossing whose hold check is dropped there too. The chains' SI paths between the trees keep their hold check.
set_false_path -hold -from [get_clocks shift_hclk] -to [get_pins {u_regbus/rb_wdata*/D u_regbus/rb_addr*/D u_regbus/rb_write*/D u_regbus/u_request_sync/first_stage*/D}]

# Derate cells and wires by 5% for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros by 10%, because their Liberty is typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
