# Global placement

source flow/load.tcl
load_stage $build/4_scan.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]

# Limit fanout, so that the placer's own repair builds a tree for scan_en rather than a chain of slew buffers
set_max_fanout $max_fanout [current_design]

# Place with timing and routability driving the density
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Connect the supplies of the placer's repair buffers
global_connect

# Stop on illegal macros and open supplies
check_macros
check_supplies

write_stage $build/5_global_place.odb
report_stage 5_global_place
