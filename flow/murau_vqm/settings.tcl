# Murau-VQM top-level settings

# Views
set macro_masters {fakeram_256x128 fakeram_256x64}
set hardened_blocks {vqm_lane}

# Outline, fixed at RTL freeze
# After repair the top's cells take 5,320 um2, each lane's 4,675 um2 and the 16 macros 18,961 um2. At 52% on a
# 1.6:1 rectangle that is a core of 321.84 x 201.15 um: 745 rows of 0.27 um and 5,960 sites of 0.054 um.
set core_rows 745
set core_sites 5960
set core_margin 1.08
set channel_min 14.04

# Bands, west to east: the lanes stand in the middle band, so the west band takes this share of what they leave
set west_share 0.6

# Detail-loss macros in two columns, back to back, flush with the north core edge
# Each column is its orientation and its macros from north to south. R0 faces the pins west, MY east.
set dlm_offset 14.04
set dlm_columns {
  R0 {u_dlm/u_haar_row0/u_macro u_dlm/u_haar_row1/u_macro}
  MY {u_dlm/u_band_row0/u_macro u_dlm/u_band_row1/u_macro u_dlm/u_band_row2/u_macro}
}

# Model macro in the east band, flush with the north core edge, facing the fusion logic to its east
set model_macro u_fusion/u_model/u_macro
set model_offset 16.2
set model_orientation MY
set macro_halo 2.0

# Pins
set pin_sides {
  west {clk s_axis_pix_* s_axis_prev_*}
  east {m_axis_blur_* m_score_*}
  south {rst_n scan_* hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}
}
set clock_pin_offset 3.0
set pin_layers {M4 M5}

# Placement
set place_density 0.60
set max_fanout 24
set max_wire_length 80
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Routing
set signal_layers {M2 M7}
set clock_layers {M5 M7}

# Scan
# Each chain takes the AHB flops first, then the core flops, then both lanes' segments. A lockup latch joins
# the two clock trees.
set scan_chains 8
set scan_domains {ahb_clk core_clk}
set scan_tail_excluded {*first_stage*}
set enable_tree {
  10.8 BUFx4f_ASAP7_75t_L
  43.2 BUFx12f_ASAP7_75t_L
  129.6 BUFx16f_ASAP7_75t_L
}

# Power grid
# M8 and M9 carry power only, over the whole die, and M8 joins the lanes' M7 supply pins.
set supply_pin_layers {M9}
set m5_pitch 5.4
set m6_pitch 5.4
set m7_pitch 10.8
set m8_pitch 20.0
set m9_pitch 20.0

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 10
set clock_cluster_diameter 30
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_stage_ps 18.0
set sram_clock_lead 25.0
set hold_margin 10.0
set setup_margin 0.0
set clock_enable_and AND2x2_ASAP7_75t_L

# Routing
set routing_adjustment 0.25
# Repair after global routing is left out at the top. Its hold repair legalized the placement after every
# pair of buffers and had not ended after an hour, so the top is repaired at the clock tree only.
set route_repair 0
# The router reached 3 markers in its fifth pass and held them for twenty more, about a minute each:
# stop after 24 passes and leave what is left to the drc check.
set route_passes 24

# Fill
# Rows of both flavours need their own fillers, so each cell is listed in LVT and SLVT.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
