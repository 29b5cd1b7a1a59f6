# Probe: the top's register clock arrivals
#
# Reads both levels flat at SS (as make clock-levels does), prints a 5 ps histogram of the top's register
# arrivals, and for each register outside EARLY_PS .. LATE_PS its arrival and the tree cells on its clock path,
# into the file OUTPUT. Run from the repository with TOP_SIGNOFF, LANE_SIGNOFF and SDC_HELPER set:
#   OUTPUT=tails.txt EARLY_PS=268 LATE_PS=305 sta -no_splash -exit runs/probes/clock_arrivals.tcl

source scripts/flat_session.tcl
load_flat func slow

# Arrival midway between early and late
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Cells that drive the clock path's pins
proc clock_path_cells {pin} {
  set path [find_timing_paths -rise_to $pin -path_delay min -unconstrained]
  set cells {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] eq "output"} {
      lappend cells [get_full_name [get_cells -of_objects $point_pin]]
    }
  }
  return $cells
}

# Top registers only, leaving out every lane copy
proc in_lane {name} {
  foreach lane $::lanes {
    if {[string match $lane/* $name]} {
      return 1
    }
  }
  return 0
}
set rows {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[in_lane $name]} {
    continue
  }
  lappend rows [list [arrival $pin] $pin]
}
set rows [lsort -real -index 0 $rows]
puts [format "top registers %d, arrivals %.1f to %.1f ps" [llength $rows] [lindex $rows 0 0] [lindex $rows end 0]]

# Histogram
set bins {}
foreach row $rows {
  dict incr bins [expr {int([lindex $row 0] / 5) * 5}]
}
dict for {bin count} $bins {
  puts [format "  %3d to %3d ps: %5d" $bin [expr {$bin + 5}] $count]
}

# Tails with their tree cells
set output [open $::env(OUTPUT) w]
foreach row $rows {
  lassign $row time pin
  if {$time >= $::env(EARLY_PS) && $time <= $::env(LATE_PS)} {
    continue
  }
  puts $output [format "%.1f %s %s" $time [file dirname [get_full_name $pin]] [clock_path_cells $pin]]
}
close $output
