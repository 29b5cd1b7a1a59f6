# Statistics lane settings

# Views
set macro_masters {fakeram_256x128}
set hardened_blocks {}

# Outline
# The core is exactly as high as the line-buffer macros (312 rows), so they lie flush with both long edges.
set core_rows 312
# Outline fixed at RTL freeze: 3,504 sites of 0.054 um, a core of 189.216 x 84.24 um and a die of 190.296 x 85.32 um
set core_sites 3504
set core_margin 0.54
set cell_growth 1.30
set core_density 0.62

# Line-buffer macros, west to east
# Each entry is the gap before the macro (um) and its orientation. R0 faces the pins west, MY east, so the
# pairs stand back to back with a pin channel between them.
set macro_columns {
  16.2 R0
  0.0  MY
  16.2 R0
  0.0  MY
  16.2 R0
}
set macro_halo 2.0

# Pins
set pin_sides {
  west {clk rst in_* mu_* scan_*}
  east {vif_*}
}
set clock_pin_offset 3.0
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
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 10
# Clusters within 20 um: within 30 um, five leaves reached 64.5 ps of slew (limit 60)
set clock_cluster_diameter 20
# Clock gates split into copies by 40 um squares, so that no gated subtree spans the lane
set gate_region 40.0
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_stage_ps 18.0
set sram_clock_lead 25.0
# Hold margin for the top's flat view, which reads a lane's hold 4 to 6 ps worse than the lane alone
set hold_margin 20.0
set setup_margin 10.0
set clock_enable_and AND2x2_ASAP7_75t_L

# Routing
set routing_adjustment 0.25
set route_repair 1

# Fill
# Rows of both flavours need their own fillers, so each cell is listed in LVT and SLVT.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
