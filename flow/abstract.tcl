# Lane views for the top level

source flow/load.tcl
set corner $::env(CORNER)
load_stage $build/final.odb $corner
set ::clock_tree_built 1
read_constraints -no_driver
set_propagated_clock [all_clocks]

# Time on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Write this corner's timing view, alone in its session so that no other corner's delays leak into it
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
puts "Wrote $build/${level}_$corner.lib"

# Write the physical view once, blocking every layer that the lane uses, and the registers' mean clock arrival,
# which the top level's tree balances against
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  puts "Wrote $build/$level.lef"
  report_clock_tree abstract
}
