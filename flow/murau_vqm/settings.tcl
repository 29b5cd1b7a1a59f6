# Murau-VQM top-level settings

# Views
set macro_masters {fakeram_256x128 fakeram_256x64}
set hardened_blocks {vqm_lane}

# Outline, fixed at RTL freeze
# The derivation from the areas is in the specification's Floorplan section.
set core_rows 717
set core_sites 5760
set core_margin 1.08
set channel_min 15.12

# Bands, west to east: the lane stands in the middle band, so the west band takes this share of what it leaves
set west_share 0.52

# Detail-loss macros in two columns, back to back, flush with the north core edge
# Each column is its orientation and its macros from north to south. R0 faces the pins west, MY east.
set dlm_offset 14.04
set dlm_columns {
  R0 {u_dlm/u_haar_row0/u_macro u_dlm/u_haar_row1/u_macro}
  MY {u_dlm/u_band_row0/u_macro u_dlm/u_band_row1/u_macro u_dlm/u_band_row2/u_macro}
}
set macro_stack_gap 0.192

# Model macro in the east band, flush with the north core edge, facing the fusion logic to its east
set model_macro u_fusion/u_model/u_macro
set model_offset 16.2
set model_orientation MY
set macro_halo 2.0

# Free rows for the masking-coefficient change, under the band-row macros
set free_rows_width 24.0
set free_rows_height 16.2

# Spare cells for the change, by group: beside the free rows, and at the register bus
set spare_cells {
  dlm {
    DFFHQNx1_ASAP7_75t_L 16
    AND2x2_ASAP7_75t_L 4 OR2x2_ASAP7_75t_L 4 NAND2x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 4
    XOR2x1_ASAP7_75t_L 4 AO22x1_ASAP7_75t_L 4
  }
  regbus {
    DFFHQNx1_ASAP7_75t_L 8
    AND2x2_ASAP7_75t_L 2 OR2x2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
    AO22x1_ASAP7_75t_L 4
  }
}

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

# Nets whose buffer trees reach more loads than this are rebuilt by location, with these levels of grid
# pitch (um) and buffer
set fanout_tree_min 100
set fanout_tree {
  10.8 BUFx4f_ASAP7_75t_L
  43.2 BUFx12f_ASAP7_75t_L
  129.6 BUFx16f_ASAP7_75t_L
}

# Routing
set signal_layers {M2 M7}
set clock_layers {M6 M7}

# Scan
# Each chain takes the lane's segment first, as the RTL chains it, then the AHB flops, then the core flops, so
# that every chain ends in the core domain, where scan_out is timed. A lockup latch joins the AHB flops to the
# core flops. The step from the lane to the AHB flops needs none, since the hclk tree clocks them long before
# the lane's registers.
set scan_chains 8
set scan_segments_first 1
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
# M5 and M6 at 2.7 um: at 5.4 um the two-lane trial dropped 2.39% against the top's 2.4% share, and one lane
# draws as much power on less area.
set m5_pitch 2.7
set m6_pitch 2.7
set m7_pitch 10.8
# M8 and M9 at 8 um: at 20 um the routed top dropped 5.9% at the lane's supply node, where the drop analysis puts
# the lane's whole current on its pins' middle row, and 3.5% in the north-west corner, far from the bumps. The grid
# of top-route-3 rebuilt at 8 um read 1.33% on VDD and 1.38% on VSS.
set m8_pitch 8.0
set m9_pitch 8.0

# Clock tree
# The root at the clock pin feeds the lane's pin and a hub beside it in the channel. The hub feeds a branch buffer
# for each band, and below each branch the tree has the lane's form: tap stages, a gate stage and a leaf stage,
# in SLVT. The AHB clock's small tree is left to the tree builder.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_feed_buffer BUFx16f_ASAP7_75t_SL
set clock_hub_buffer BUFx24_ASAP7_75t_SL
# Tree cells stay one M5 strap pitch and a little more from the ends of their rows
set clock_row_end_margin 3.0
set clock_tap_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_size 8
set clock_tap_spans {50 120}
set clock_gate_size 64
set clock_gate_span 50
set clock_gate_buffer BUFx8_ASAP7_75t_SL
set clock_leaf_size 16
set clock_leaf_span 20
set clock_leaf_buffer BUFx8_ASAP7_75t_SL
set clock_gate_cells {1 ICGx2_ASAP7_75t_SL 2 ICGx3_ASAP7_75t_SL 4 ICGx4_ASAP7_75t_SL 8 ICGx8DC_ASAP7_75t_SL}
set clock_gate_buffers {1 BUFx4f_ASAP7_75t_SL 2 BUFx6f_ASAP7_75t_SL 4 BUFx8_ASAP7_75t_SL 8 BUFx12f_ASAP7_75t_SL}
set clock_trim_cells {
  17 BUFx2_ASAP7_75t_SL
  21 BUFx2_ASAP7_75t_L
  32 HB1xp67_ASAP7_75t_L
  44 HB2xp67_ASAP7_75t_L
  56 HB3xp67_ASAP7_75t_L
  70 HB4xp67_ASAP7_75t_L
}
# AHB clock tree
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 10
set clock_cluster_diameter 30
set hold_margin 10.0
set setup_margin 0.0
set clock_enable_and AND2x2_ASAP7_75t_L

# Routing
set routing_adjustment 0.25
# Only slew, capacitance and fanout are repaired after global routing at the top. Its hold repair there
# legalized the placement after every pair of buffers and had not ended after an hour, and without any repair
# 39 pins missed the slew limit (top-route-3).
set route_repair {design}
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
