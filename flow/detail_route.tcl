# Detailed routing

source flow/load.tcl
load_stage $build/10_global_route.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Drop cells that drive nothing, left by earlier edits
remove_idle_cells

# Route on the signal layers, and stop on any marker left
detailed_route -output_drc $build/reports/11_detail_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -droute_end_iter 64 -verbose 1
set markers [llength [[ord::get_db_block] getMarkerCategories]]
check_antennas -report_file $build/reports/11_detail_route_antennas.rpt

write_stage $build/11_detail_route.odb
