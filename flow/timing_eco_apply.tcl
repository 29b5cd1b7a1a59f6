# Last fixes on a routed level: applying them

source flow/load.tcl
source flow/eco.tcl
set pass $::env(PASS)
load_stage $build/$::env(START).odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Make the changes again on a database that no extraction has touched
# Extraction rewrites the routed wires: after it, a clock net's wire had 24 entries where it had 142, and seven M2
# pieces of the lane were missing from the GDS (lane-route-5). So the timing step only lists its changes.
eco_begin
apply_netlist_changes $build/12_timing_eco_${pass}_changes.txt
eco_finish
check_antennas -report_file $build/reports/12_timing_eco_${pass}_antennas.rpt

write_stage $build/$::env(OUTPUT).odb
