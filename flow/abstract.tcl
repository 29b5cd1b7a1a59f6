# Lane abstract for the top level

source flow/load.tcl
set corner $::env(CORNER)
load_stage $build/8_detail_place.odb $corner
read_constraints -no_driver
estimate_parasitics -placement

# Write this corner's timing view, alone in its session so that no other corner's delays leak into it
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
puts "Wrote $build/${level}_$corner.lib"

# Write the physical view once, blocking every layer that the lane uses
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  puts "Wrote $build/$level.lef"
}
