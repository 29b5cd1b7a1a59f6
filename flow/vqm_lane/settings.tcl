# Statistics lane settings

# Views
set macro_masters {fakeram_256x128}
set hardened_blocks {}

# Outline
# Two rows of line-buffer macros fill the core's height: 623 rows of 0.27 um hold two 84 um macros, one flush with
# each long edge, with less than a row between them.
set core_rows 623
# Outline fixed for the top: 2,788 sites of 0.054 um, a core of 150.552 x 168.21 um and a die of 151.632 x 169.29 um
set core_sites 2788
set core_margin 0.54
set cell_growth 1.30
set core_density 0.50
set part_width_min 14.04

# Horizontal filter west of the macros, sized from its own area
set west_modules {u_hfilter}
set west_density 0.60

# Line-buffer macros in columns, west to east
# Each column is the space before it (the west part, a pin channel or none), its orientation, and the bank and
# macro of its south and north macro. R0 faces the pins west, MY east. Each bank's two macros face one pin channel,
# which holds their read select, and bank 4's pair stands in the last column, facing the vertical filter.
set channel_width 16.2
set macro_columns {
  west    MY {0 a} {2 a}
  channel R0 {0 b} {2 b}
  none    MY {1 a} {3 a}
  channel R0 {1 b} {3 b}
  none    MY {4 a} {4 b}
}
set macro_halo 2.0

# Pins
# The clock pin stands at the middle of the south edge, so that no register is more than about 250 um of tree
# from it. In the top the lane's west edge faces the pyramid, its east edge the totals, and its south edge the
# channel that carries the clock and scan.
set pin_sides {
  west {rst in_* mu_*}
  east {vif_*}
  south {scan_*}
}
set pin_layers {M4 M5}

# Placement
set place_density 0.68
set max_fanout 24
set max_wire_length 80
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Routing
set signal_layers {M2 M7}
set clock_layers {M5 M7}

# Scan
set scan_chains 8
set scan_domains {core_clk}
set scan_tail_excluded {}

# Levels of the scan_en tree, from the loads up: grid pitch (um) and buffer
set enable_tree {
  10.8 BUFx4f_ASAP7_75t_L
  43.2 BUFx12f_ASAP7_75t_L
}

# Power grid
# The supply pins are on the top strap layer, where the top level joins them from M8.
# M5 at 2.7 um: with 5.4 um the lane dropped 1.06% (share 0.6%), most of it in the M5 straps and their via stacks
# down to the rails (runs/lane-route-2.rst).
set supply_pin_layers {M7}
set m5_pitch 2.7
set m6_pitch 5.4
set m7_pitch 10.8

# Clock tree
# Every register sits six stages below the clock pin: the root, three tap stages, a gate stage (a clock gate's
# copy, or a buffer for ungated registers) and a leaf buffer. Group sizes and spans keep each stage's load within
# what the stage-delay table measures. The tree's cells are SLVT, which takes about 15% off each stage.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# Tree cells stay one M5 strap pitch and a little more from the ends of their rows
set clock_row_end_margin 3.0
set clock_tap_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_size 8
# Spans (width plus height, um) of the tap stages' groups, from the gate stage up
set clock_tap_spans {50 120}
set clock_gate_size 64
set clock_gate_span 50
set clock_gate_buffer BUFx8_ASAP7_75t_SL
set clock_leaf_size 16
set clock_leaf_span 20
set clock_leaf_buffer BUFx8_ASAP7_75t_SL
# Gate-stage cells by number of leaves driven
set clock_gate_cells {1 ICGx2_ASAP7_75t_SL 2 ICGx3_ASAP7_75t_SL 4 ICGx4_ASAP7_75t_SL 8 ICGx8DC_ASAP7_75t_SL}
set clock_gate_buffers {1 BUFx4f_ASAP7_75t_SL 2 BUFx6f_ASAP7_75t_SL 4 BUFx8_ASAP7_75t_SL 8 BUFx12f_ASAP7_75t_SL}
# Delay cells for early groups, by delay (ps) ahead of a gate-stage cell at SS on estimated wires
set clock_trim_cells {
  17 BUFx2_ASAP7_75t_SL
  21 BUFx2_ASAP7_75t_L
  32 HB1xp67_ASAP7_75t_L
  44 HB2xp67_ASAP7_75t_L
  56 HB3xp67_ASAP7_75t_L
  70 HB4xp67_ASAP7_75t_L
}
# Hold margin for the top's flat view, which reads a lane's hold 4 to 6 ps worse than the lane alone
set hold_margin 20.0
set setup_margin 10.0
set clock_enable_and AND2x2_ASAP7_75t_L

# Routing
set routing_adjustment 0.25
set route_repair {design setup hold}

# Fill
# Rows of both flavours need their own fillers, so each cell is listed in LVT and SLVT.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
