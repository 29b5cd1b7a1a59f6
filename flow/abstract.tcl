# Timing and physical views of a level

source flow/load.tcl
source flow/extract.tcl
set corner $::env(CORNER)

# Final views come from the routed layout. Interim views come from an earlier stage (INTERIM_STAGE) with wires
# from a global route in this session, and go to a folder of their own (INTERIM_DIR), so that the top can be
# placed and its tree built while the lane is routed.
if {[info exists ::env(INTERIM_STAGE)]} {
  load_stage $build/$::env(INTERIM_STAGE).odb $corner
  set build $::env(INTERIM_DIR)
  file mkdir $build/reports
} else {
  load_stage $build/final.odb $corner
}
# The views take the design's own name, which an ECO keeps from the level that it was made from
set view [[ord::get_db_block] getName]
set ::clock_tree_built 1
read_constraints -no_driver
set_propagated_clock [all_clocks]

if {[info exists ::env(INTERIM_STAGE)]} {
  # Time on global-route wires
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
  global_route
  estimate_parasitics -global_routing
} else {
  # Time on extracted wires
  extract_layout $build/${view}_$corner.spef
}

# Write this corner's timing view, alone in its session so that no other corner's delays leak into it
write_timing_model -library_name ${view}_$corner -cell_name $view $build/${view}_$corner.lib
puts "Wrote $build/${view}_$corner.lib"

# Write the physical view once, blocking every layer that the lane uses, and the registers' mean clock arrival,
# which the top level's tree balances against
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$view.lef

  # Cover the whole die on every layer up to the top signal layer
  # The bloated shapes end where the level's own shapes end, short of the die edge, and a layer without
  # shapes gets none, so the top could route over or into the level.
  set die [[ord::get_db_block] getDieArea]
  set box [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
  }]]
  set top_level [[[ord::get_db_tech] findLayer [lindex $signal_layers end]] getRoutingLevel]
  set obstructions "  OBS\n"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      append obstructions "    LAYER [$layer getName] ;\n     RECT  $box ;\n"
    }
  }
  append obstructions "  END\n"
  set file [open $build/$view.lef]
  set text [read $file]
  close $file
  if {![regsub {  OBS\n.*?  END\n} $text $obstructions text]} {
    utl::error FLW 50 "the abstract of $view has no obstructions"
  }
  set file [open $build/$view.lef w]
  puts -nonewline $file $text
  close $file
  puts "Wrote $build/$view.lef, blocked over the die from M1 to [lindex $signal_layers end]"
  report_clock_tree abstract
}
