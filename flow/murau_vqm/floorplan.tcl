# Murau-VQM top-level floorplan

source flow/load.tcl
read_views
read_verilog $build/1_synth.v
link_design murau_vqm
read_constraints

# Find the lanes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    lappend lanes [$inst getName]
    set lane_master [$inst getMaster]
  }
}
set lanes [lsort $lanes]
set site_width 0.054
set row_height 0.270
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

# Use the outline fixed at RTL freeze
set width [expr {$core_sites * $site_width}]
set height [expr {$core_rows * $row_height}]
if {$height < 2 * $lane_height + $channel_min} {
  utl::error FLW 9 "the core is too low for both lanes and the channel"
}
puts [format "Core %.3f x %.3f um" $width $height]

set die [list 0 0 [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]]
set core [list $core_margin $core_margin [expr {$width + $core_margin}] [expr {$height + $core_margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl
lassign $core left bottom right top

# Round a macro's lower edge down to the M4 track pitch, as place_macro would round it to the nearest track and
# could push a macro flush with the north edge out of the core
proc track_below {y} {
  expr {floor($y / 0.048 + 1e-6) * 0.048}
}

# Stack the lanes in the middle band, lane 0 flush south and lane 1 flush north, both unmirrored
set west_band [expr {($width - $lane_width) * $west_share}]
set lane_x [expr {$left + round($west_band / $site_width) * $site_width}]
place_macro -macro_name [lindex $lanes 0] -location [list $lane_x $bottom] -orientation R0
place_macro -macro_name [lindex $lanes 1] -location [list $lane_x [track_below [expr {$top - $lane_height}]]] \
  -orientation R0

# Stand the detail-loss macros in the west band, in columns from the north core edge down
set x [expr {$left + $dlm_offset}]
foreach {orientation names} $dlm_columns {
  set y $top
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set y [expr {$y - [$master getHeight] / double($dbu)}]
    place_macro -macro_name $name -location [list $x [track_below $y]] -orientation $orientation
  }
  set x [expr {$x + [$master getWidth] / double($dbu)}]
}

# Place the model macro in the east band, clear of the lanes by a channel of rows
set master [[$block findInst $model_macro] getMaster]
set x [expr {$lane_x + $lane_width + $model_offset}]
set y [track_below [expr {$top - [$master getHeight] / double($dbu)}]]
place_macro -macro_name $model_macro -location [list $x $y] -orientation $model_orientation

# Cut the rows around the macros and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Fix the clock pin at the southwest corner, where the chip's clock spine lands
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$bottom + $clock_pin_offset}]] -pin_size {0.024 0.024} \
  -force_to_die_boundary

# Place the streams on the west and east edges, and on the south edge the scan pins in the west band and the
# AHB pins under the east band
set lane_end [expr {$lane_x + $lane_width}]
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
  switch $side {
    west {
      set_io_pin_constraint -pin_names $names -region left:*
    }
    east {
      set_io_pin_constraint -pin_names $names -region right:*
    }
    south {
      set west_names [lsearch -all -inline -regexp $names {^(rst_n|scan_)}]
      set east_names [lsearch -all -inline -not -regexp $names {^(rst_n|scan_)}]
      set_io_pin_constraint -pin_names $west_names -region bottom:[expr {$left + 4}]-[expr {$lane_x - 4}]
      set_io_pin_constraint -pin_names $east_names -region bottom:[expr {$lane_end + 4}]-[expr {$right - 4}]
    }
  }
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance 1.0 -min_distance 0.192

check_macros
write_stage $build/2_floorplan.odb
