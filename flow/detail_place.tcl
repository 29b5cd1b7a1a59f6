# Detailed placement

source flow/load.tcl
load_stage $build/7_repair_design.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Legalize, then flip cells to shorten their nets
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on illegal macros, open supplies and unconstrained endpoints
check_macros
check_supplies
check_constraints

write_stage $build/8_detail_place.odb
report_stage 8_detail_place
report_congestion 8_detail_place
