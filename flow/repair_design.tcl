# Electrical repair after placement

source flow/load.tcl
load_stage $build/6_scan_chains.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]
estimate_parasitics -placement

# Buffer every port, so that the pins see one known cell
buffer_ports -inputs -outputs

# Repair slew, capacitance, fanout and long wires, then split the tie cells' fanout
set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $max_wire_length
repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_L/H

# Connect the supplies of the new cells
global_connect

write_stage $build/7_repair_design.odb
report_stage 7_repair_design
