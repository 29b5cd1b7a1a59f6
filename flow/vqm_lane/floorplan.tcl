# Statistics lane floorplan

source flow/load.tcl
read_views
read_verilog $build/1_synth.v
link_design vqm_lane
read_constraints

# Size the core from the synthesized cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.270
set height [expr {$core_rows * $row_height}]
set width [expr {($macro_area + $cell_area * $cell_growth / $core_density) / $height}]

# Keep at least one channel's width of rows east of the last macro
set macro_width [expr {[[[ord::get_db] findMaster [lindex $macro_masters 0]] getWidth] / double($dbu)}]
set span 0.0
foreach {gap orientation} $macro_columns {
  set span [expr {$span + $gap + $macro_width}]
}
set width [expr {max($width, $span + [lindex $macro_columns 0])}]
set width [expr {ceil($width / $site_width / 4) * 4 * $site_width}]

# A fixed outline wins, so that the top keeps the lane's view
if {[info exists core_sites]} {
  set width [expr {$core_sites * $site_width}]
}
puts [format "Cells %.0f um2, macros %.0f um2: core %.3f x %.3f um" $cell_area $macro_area $width $height]

# Lay out the rows and tracks
set die [list 0 0 [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]]
set core [list $core_margin $core_margin [expr {$width + $core_margin}] [expr {$height + $core_margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

# Place the line-buffer macros west to east in bank order, flush with the south edge
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != [llength $macro_columns] / 2} {
  utl::error FLW 10 "found [llength $macros] line-buffer macros, the floorplan has [expr {[llength $macro_columns] / 2}]"
}
set x $core_margin
foreach name $macros {gap orientation} $macro_columns {
  set x [expr {$x + $gap}]
  place_macro -macro_name $name -location [list $x $core_margin] -orientation $orientation
  set master [[$block findInst $name] getMaster]
  set x [expr {$x + [$master getWidth] / double($dbu)}]
  puts [format "Placed %s at x %.3f, %s" $name [expr {$x - [$master getWidth] / double($dbu)}] $orientation]
}

# Cut the rows around the macros and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Fix the clock pin near the south end of the west edge
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$core_margin + $clock_pin_offset}]] -pin_size {0.024 0.024} -force_to_die_boundary

# Place the other pins on their edges
foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ne "clk"} {
        lappend names $name
      }
    }
  }
  set edge [dict get {west left east right south bottom north top} $side]
  set_io_pin_constraint -pin_names $names -region $edge:*
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance 1.0 -min_distance 0.192

write_stage $build/2_floorplan.odb
