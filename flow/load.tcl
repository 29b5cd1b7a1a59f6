# Shared loading for the flow stages

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl

# A variant of a level, such as an ECO, reads the constraints of the level that it was made from
if {![info exists sdc_level]} {
  set sdc_level $level
}
file mkdir $build/reports

# Read the kit's views and the level's macros, at the slow and fast corners unless others are named
proc read_views {{corners {slow fast}}} {
  global level build platform
  set libs $platform/lib/NLDM
  set vts {L SL}

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $::hardened_blocks {
    read_lef $::env(BLOCKS_DIR)/$block/$block.lef
  }

  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner $corner [glob $libs/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]
      }
      read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # Read the macros' typical-only views at both corners, since the kit has no other
    foreach macro $::macro_masters {
      read_liberty -corner $corner $libs/$macro.lib
    }
    foreach block $::hardened_blocks {
      read_liberty -corner $corner $::env(BLOCKS_DIR)/$block/${block}_$corner.lib
    }
  }
}

# Open a stage's database with its views
proc load_stage {database {corners {slow fast}}} {
  read_views $corners
  read_db $database
  source $::platform/setRC.tcl
}

# Read the flow SDC and the flow's own additions, and stop on any constraint that matches nothing
# With -no_driver, the SDC is read without set_driving_cell, which write_timing_model would count into every arc.
proc read_constraints {args} {
  global level build sdc_level
  source $::env(SDC_HELPER)
  set file constraints/$sdc_level.sdc
  if {$args eq "-no_driver"} {
    set input [open $file]
    set text [read $input]
    close $input
    set file $build/${level}_no_driver.sdc
    set output [open $file w]
    puts $output [regsub -all -line {^set_driving_cell .*$} $text {}]
    close $output
  }
  utl::teeStringBegin
  read_sdc $file
  read_sdc constraints/${sdc_level}_flow.sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*(not found|no valid objects).*$} $messages]
  if {[llength $unmatched]} {
    utl::error FLW 1 "constraints name objects that do not exist:\n[join $unmatched \n]"
  }
}

# Remove the tie cells, buffers and inverters that drive nothing, and nets left with no connection
# The scan edits leave them behind where a port or pin moves to a new net. A net that keeps the name of a port
# would also be written as that port, with two drivers. The tree builder's dummy loads stay.
proc remove_idle_cells {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
        continue
      }
      set idle 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set idle 0
        }
      }
      if {!$idle} {
        continue
      }
      puts "Removed [$inst getName], which drives nothing"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Stop on any clock pin that is left open
# Clock-net repair can copy a clock gate and leave the copy's clock pin open (the top's AHB gate, signoff-1).
proc stop_on_open_clock_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set clock [expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}}]
      if {$clock && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[$mterm getName]
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 42 "clock pins left open: [join $open {, }]"
  }
  puts "No clock pin left open"
}

# Stop on unconstrained endpoints, unclocked registers and other gaps in the constraints
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
  set gaps [string trim [sta::redirect_string_end]]
  if {$gaps ne ""} {
    utl::error FLW 2 "the constraints leave gaps:\n$gaps"
  }
  puts "Constraints cover every endpoint"
}

# Stop on a macro that is unplaced, outside the core, off the grid or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      utl::error FLW 3 "macro $name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 4 "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      utl::error FLW 5 "macro $name is off the manufacturing grid"
    }
    foreach {other left bottom right top} $boxes {
      if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
        utl::error FLW 6 "macro $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "Macros are legal: [expr {[llength $boxes] / 5}]"
}

# Stop on an instance whose supply pin is on no supply net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 7 "$open supply pins are on no supply net"
  }
  puts "Every supply pin is connected"
}

# Write a stage's database
proc write_stage {database} {
  write_db $database
  puts "Wrote $database"
}

# Report slack, area and placement figures of a stage
# Parasitics come from placement unless another source is named (-global_routing, or none for extracted ones).
proc report_stage {stage {parasitics -placement}} {
  global build
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set lines [list \
    "stage $stage" \
    [format "setup_wns_ps %.1f" [expr {min(0, [worst_slack -max -corner slow])}]] \
    [format "setup_tns_ps %.1f" [total_negative_slack -max -corner slow]] \
    [format "hold_worst_slack_ps %.1f" [worst_slack -min]] \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    "cells $cells" \
    [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]]
  set out [open $build/reports/$stage.txt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $build/reports/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/${stage}_hold_paths.txt
  report_paths_by_module $stage
}

# Summarize the failing setup paths by the modules that they start and end in, with their logic depth
proc report_paths_by_module {stage} {
  global build
  set groups {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20000 -endpoint_path_count 1 \
      -slack_max 0] {
    set pins [get_property $path points]
    set start [get_full_name [get_property [lindex $pins 0] pin]]
    set end [get_full_name [get_property $path endpoint]]
    set levels [expr {([llength $pins] - 2) / 2}]
    set key "[module_of $start] -> [module_of $end]"
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack 0 $start $end]
    }
    lassign [dict get $groups $key] count worst deepest first last
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {max($deepest, $levels)}] $first $last]
  }
  set out [open $build/reports/${stage}_modules.txt w]
  puts $out [format "%-60s %9s %10s %7s  %s" "start module -> end module" endpoints "worst ps" "levels" "worst path"]
  foreach {key value} [lsort -stride 2 -index {1 1} -real $groups] {
    lassign $value count worst deepest first last
    puts $out [format "%-60s %9d %10.1f %7d  %s -> %s" $key $count $worst $deepest $first $last]
  }
  close $out
}

# The module of a pin or port: the instance path above the cell, or the port
proc module_of {name} {
  set parts [split $name /]
  if {[llength $parts] <= 2} {
    return [expr {[llength $parts] == 1 ? "port" : "(top)"}]
  }
  return [join [lrange $parts 0 end-2] /]
}

# Estimate routing overflow with a global route that is not kept
proc report_congestion {stage} {
  global build
  utl::teeStringBegin
  global_route -allow_congestion -verbose -congestion_report_file $build/reports/${stage}_congestion.rpt
  set log [utl::teeStringEnd]
  set overflow 0
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    utl::error FLW 8 "global route printed no congestion report"
  }
  set out [open $build/reports/$stage.txt a]
  puts $out "route_overflow $overflow"
  close $out
  puts "route_overflow $overflow"
}

# Report the clock arrival at the registers of each clock and at each macro clock pin
proc report_clock_tree {stage} {
  global build
  set lines [list "stage $stage"]
  dict for {clock pins} [::clock_arrival::latencies] {
    foreach corner [dict keys [lindex $pins 1]] {
      set times [lmap {pin corners} $pins {expr {1e12 * [dict get $corners $corner]}}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      lappend lines [format "%s %s registers %d arrival_ps min %.1f mean %.1f max %.1f skew %.1f" \
        $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    lappend lines [format "macro %s clock_arrival_ps %.1f" [$inst getName] [get_property $pin arrival_max_rise]]
  }
  set out [open $build/reports/${stage}_clock.txt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}
