# Detailed routing

source flow/load.tcl
load_stage $build/10_global_route.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Drop cells that drive nothing, which earlier edits can leave
remove_idle_cells

# Route on the signal layers, with a cap on the router's passes
if {![info exists route_passes]} {
  set route_passes 64
}
detailed_route -output_drc $build/reports/11_detail_route_drc.rpt -droute_end_iter $route_passes -verbose 1
check_antennas -report_file $build/reports/11_detail_route_antennas.rpt
write_stage $build/11_detail_route.odb

# Count the markers that the router left, which the final stage carries into the GDS for sign-off to judge
set report [open $build/reports/11_detail_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set out [open $build/reports/11_detail_route.txt w]
puts $out "route_violations $markers"
close $out
puts "route_violations $markers"
