# Power grid

source flow/load.tcl
load_stage $build/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# Rails and straps over the core
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch $m7_pitch -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts, since pdngen's default array breaks the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Power-only layers above the signal layers
if {[llength $hardened_blocks]} {
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch $m8_pitch -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch $m9_pitch -offset 4.0
  add_pdn_connect -grid core -layers {M7 M8}

  # Space the M8 to M9 cuts, since the default array breaks the GDS wire rules
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# Reach the SRAM supply pins on M4 from M5 straps over each macro
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo [lrepeat 4 $macro_halo] \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Join each hardened block's M7 supply pins from the M8 straps above
foreach block $hardened_blocks {
  define_pdn_grid -name $block -macro -cells $block -voltage_domains CORE -grid_over_pg_pins \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid $block -layers {M7 M8}
}

pdngen

# Stop on any supply pin or strap that the grid leaves unconnected
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage $build/3_pdn.odb
