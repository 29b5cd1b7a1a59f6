# Last fixes on a routed level

source flow/load.tcl
source flow/extract.tcl
source flow/eco.tcl
set pass $::env(PASS)
if {$pass ni {setup hold}} {
  utl::error FLW 13 "PASS must be setup or hold, not '$pass'"
}
load_stage $build/$::env(START).odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]

# Margins of the fixes: setup and hold slack (ps), and slew and capacitance against their limits (%)
set eco_setup_margin 5.0
set eco_hold_margin 5.0
set eco_hold_floor 15.0
set eco_slew_margin 10
set eco_rounds 8

# Time on the extracted layout
set stage 12_timing_eco_$pass
extract_layout $build/$stage.spef
puts [format "Before the $pass fixes: setup %.1f ps at SS, hold %.1f ps" [worst_slack -max -corner slow] \
  [worst_slack -min]]
report_check_types -max_slew -max_capacitance -violators > $build/reports/${stage}_electrical_before.txt
set before [netlist_snapshot]

# Swap cells on late paths to their SLVT twins
# An SLVT cell has the same outline and pins as its LVT twin and differs only in its implant layers, so the
# routed wires stay as they are. Clock gates, macros and cells that may not be used are left alone, and so is a
# cell whose output has little hold slack, since the faster cell shortens its hold paths too. The cells are read
# from a path report, since reading paths as objects stopped OpenSTA with a segmentation fault at the top
# (top-route-4).
proc swap_late_cells {margin hold_floor {from ""}} {
  global build dont_use_cells
  set block [ord::get_db_block]
  set report $build/reports/12_timing_eco_setup_paths.txt
  set start [expr {$from eq "" ? {} : [list -from $from]}]
  report_checks -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin \
    {*}$start > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file

  set swapped 0
  foreach line $lines {
    if {![regexp {^\s.*\s((\S+)/\S+) \((\S+_ASAP7_75t_L)\)$} $line -> pin name master]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set twin_name [string range $master 0 end-1]SL
    if {[llength [lmap pattern $dont_use_cells {expr {[string match $pattern $twin_name] ? 1 : [continue]}}]]} {
      continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || [catch {get_property [get_pins $pin] slack_min} hold] || $hold < $hold_floor} {
      continue
    }
    $inst swapMaster $twin
    incr swapped
  }
  return $swapped
}

# Setup margin of paths from the inputs at a level that holds the lane
# Flat timing counts the port budgets from the mean clock arrival over every register, the lane's included. The
# lane's registers arrive after the top's, so an input path read 7.5 ps worse there than in the top's own sign-off
# (signoff-9). The inputs keep 10 ps more than the other paths.
set input_margin [expr {$eco_setup_margin + ([llength $hardened_blocks] ? 10.0 : 0.0)}]

# Swap cells on input paths that flat timing reads late
proc swap_late_inputs {} {
  global input_margin eco_hold_floor
  set swapped [swap_late_cells $input_margin $eco_hold_floor [all_inputs]]
  puts [format "Swapped %d cells on input paths under %.1f ps" $swapped $input_margin]
  return $swapped
}

# Fix setup and slew in the first pass, and hold in the second
# A slew buffer speeds up the paths behind it, but the repair leaves the driver's part of a split net with the
# whole net's extracted wires, so that hold read 11 ps too well (lane-hold-1). Hold is therefore repaired only
# after the first pass's edits are routed and extracted again.
if {$pass eq "setup"} {
  set total 0
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {[worst_slack -max -corner slow] >= $eco_setup_margin} {
      break
    }
    set swapped [swap_late_cells $eco_setup_margin $eco_hold_floor]
    incr total $swapped

    # Read the parasitics again: the swapped cells' pins lose theirs, and the slack then reads a nanosecond short
    read_spef $build/$stage.spef
    puts [format "Round %d: swapped %d cells, setup %.1f ps at SS, hold %.1f ps" $round $swapped \
      [worst_slack -max -corner slow] [worst_slack -min]]
    if {$swapped == 0} {
      break
    }
  }
  puts "Swapped $total cells to SLVT"
  if {[swap_late_inputs]} {
    read_spef $build/$stage.spef
  }

  # Buffer or size the drivers of slow edges and heavy loads
  # The detailed route lengthens some nets beyond what repair saw on global routes. New nets are timed without
  # wires, which the second pass's extraction corrects.
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  puts [format "After slew repair: setup %.1f ps at SS, hold %.1f ps" [worst_slack -max -corner slow] \
    [worst_slack -min]]
}

# Delay the early paths that remain
if {$pass eq "hold"} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_buffer_percent 5
  puts [format "After hold repair: setup %.1f ps at SS, hold %.1f ps" [worst_slack -max -corner slow] \
    [worst_slack -min]]

  # The new buffers' nets have no extracted wires yet, so the swaps take no fresh parasitics here: the timing
  # printed after them is an estimate, and the next stage extracts again.
  swap_late_inputs
}

# List the changes for the step that applies them on the routed database
write_netlist_changes $before $build/${stage}_changes.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/${stage}_electrical.txt

# Report on the same parasitics
report_stage $stage ""
