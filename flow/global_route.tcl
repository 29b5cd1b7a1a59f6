# Global routing

source flow/load.tcl
load_stage $build/9_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]

# Keep a share of each layer's tracks free for the detailed router
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# Route, then stop on any overflow
pin_access
global_route -congestion_report_file $build/reports/10_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair slew and timing with the routed wires, then legalize and reroute what moved
# route_repair names the repairs: design (slew, capacitance and fanout), setup and hold.
if {[llength $route_repair]} {
  if {"design" in $route_repair} {
    repair_design
  }
  if {"setup" in $route_repair} {
    # No gate cloning, as in the clock-tree stage
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
  }
  if {"hold" in $route_repair} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/10_global_route_congestion_repair.rpt
  global_connect
}

check_placement -verbose
check_macros
check_supplies
stop_on_open_clock_pins

write_stage $build/10_global_route.odb
report_stage 10_global_route -global_routing
report_clock_tree 10_global_route
