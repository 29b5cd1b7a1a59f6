# Floorplan and scan targets

# Read the level's placed database and the flow's settings, or the settings file named in SETTINGS
set level $::env(LEVEL)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/settings.tcl"}]
puts "Checking $::env(DATABASE) with $settings"
source $settings
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] check_results.tcl]

proc um {value} {
  expr {$value / double($::dbu)}
}

# Set the targets: pin edges by port pattern, the clock pin's place and the macro orientations
set targets {
  vqm_lane {
    sides {west {rst in_* mu_*} east {vif_*} south {clk scan_*}}
    clock_place {middle south}
    macro_orientations {R0 MY}
  }
  murau_vqm {
    sides {
      west {clk s_axis_pix_* s_axis_prev_*}
      east {m_axis_blur_* m_score_*}
      south {rst_n hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp scan_*}
    }
    clock_place {west south}
    macro_orientations {R0 MY}
  }
}
set target [dict get $targets $level]
set top_signal_layer M7
set scan_chain_target 8
set utilization_target 52.0
set utilization_tolerance 2.0
set aspect_target 1.6
set row_keepout 14.0

# Check the flow's settings against the targets
set settings_sides {}
foreach {side patterns} $pin_sides {
  foreach pattern $patterns {
    dict set settings_sides $pattern $side
  }
}
# The clock pin has a place of its own in the settings, checked below on the layout
set mismatched {}
dict for {side patterns} [dict get $target sides] {
  foreach pattern $patterns {
    if {$pattern eq "clk"} {
      continue
    }
    if {![dict exists $settings_sides $pattern] || [dict get $settings_sides $pattern] ne $side} {
      lappend mismatched "$pattern (target $side)"
    }
  }
}
result [expr {[llength $mismatched] == 0}] "settings pin sides" \
  [expr {[llength $mismatched] ? "differ for [join $mismatched {, }]" : "as targeted"}]

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set layers_ok 1
foreach layer [concat $signal_layers $clock_layers] {
  set found [$tech findLayer $layer]
  if {$found eq "NULL" || [$found getRoutingLevel] > $top_level} {
    set layers_ok 0
  }
}
result $layers_ok "settings routing layers" "signals [join $signal_layers -], clock [join $clock_layers -], at most $top_signal_layer"
result [expr {$scan_chains == $scan_chain_target}] "settings scan chains" "$scan_chains, target $scan_chain_target"

# Check that every pin lies on its planned edge, and no pin or signal wire above the top signal layer
set die [$block getDieArea]
set edges [dict create \
  west [list [$die xMin] x] east [list [$die xMax] x] south [list [$die yMin] y] north [list [$die yMax] y]]
set misplaced {}
set high {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  dict for {planned patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $side eq ""} {
        set side $planned
      }
    }
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high $name
      }
      lassign [dict get $edges $side] edge axis
      set low [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}]
      set up [expr {$axis eq "x" ? [$box xMax] : [$box yMax]}]
      if {$side eq "" || $edge < $low || $edge > $up} {
        lappend misplaced $name
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "pin sides" \
  [expr {[llength $misplaced] ? "off their edge: [lrange [lsort -unique $misplaced] 0 9]" : "every pin on its planned edge"}]
result [expr {[llength $high] == 0}] "pin layers" \
  [expr {[llength $high] ? "above $top_signal_layer: [lrange [lsort -unique $high] 0 9]" : "all at or below $top_signal_layer"}]

# Signal wires are read from a DEF of the routed nets, since odb gives Tcl no access to a wire's shapes
set high_wires 0
set routed [llength [lmap net [$block getNets] {expr {[$net getWire] eq "NULL" ? [continue] : 1}}]]
if {$routed} {
  set def [file tempfile path .def]
  close $def
  write_def $path
  set input [open $path]
  set in_nets 0
  while {[gets $input line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets} {
      foreach layer [regexp -all -inline {\mM\d+\M} $line] {
        if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
          incr high_wires
        }
      }
    }
  }
  close $input
  file delete $path
}
result [expr {$high_wires == 0}] "signal wires" "$high_wires segments above $top_signal_layer in $routed routed nets"

# Check that the clock pin sits at its planned place, a corner or the middle of an edge, within a tenth of the
# shorter side
set clock_port [$block findBTerm clk]
set box [[lindex [$clock_port getBPins] 0] getBBox]
set reach [expr {0.1 * min([$die dx], [$die dy])}]
lassign [dict get $target clock_place] place_x place_y
set target_x [dict get [list west [$die xMin] east [$die xMax] middle [expr {([$die xMin] + [$die xMax]) / 2}]] $place_x]
set target_y [dict get [list south [$die yMin] north [$die yMax]] $place_y]
set distance [expr {abs([$box xMin] - $target_x) + abs([$box yMin] - $target_y)}]
result [expr {$distance <= $reach}] "clock pin" [format "%.1f um from the %s %s, at most %.1f" \
  [um $distance] $place_y [expr {$place_x eq "middle" ? "middle" : "$place_x corner"}] [um $reach]]

# Check each macro's orientation and keep-outs
# A macro lies flush with the core edge (less than a row away) or leaves at least 14 um of rows, toward the edge
# and toward its neighbours, since shorter rows get no tap.
set core [$block getCoreArea]
set row [[lindex [$block getRows] 0] getSite]
set row_height [$row getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set turned {}
set crowded {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni [dict get $target macro_orientations]} {
    lappend turned "$name [$inst getOrient]"
  }
  set box [$inst getBBox]
  set gaps [list \
    [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    set overlap_y [expr {min([$box yMax], [$near yMax]) - max([$box yMin], [$near yMin])}]
    set overlap_x [expr {min([$box xMax], [$near xMax]) - max([$box xMin], [$near xMin])}]
    if {$overlap_y > 0 && [$near xMin] >= [$box xMax]} {
      lappend gaps [expr {[$near xMin] - [$box xMax]}]
    }
    if {$overlap_x > 0 && [$near yMin] >= [$box yMax]} {
      lappend gaps [expr {[$near yMin] - [$box yMax]}]
    }
  }
  foreach gap $gaps {
    if {$gap >= $row_height && $gap < $row_keepout * $dbu} {
      lappend crowded [format "%s (%.2f um)" $name [um $gap]]
    }
  }
}
result [expr {[llength $turned] == 0}] "macro orientation" \
  [expr {[llength $turned] ? "turned: [join $turned {, }]" : "[llength $macros] macros in [join [dict get $target macro_orientations] { or }]"}]
result [expr {[llength $crowded] == 0}] "macro rows" \
  [expr {[llength $crowded] ? "short rows beside [join [lsort -unique $crowded] {, }]" : "each macro flush or $row_keepout um clear"}]

# Check that no standard cell sits in a macro's halo
set intruders 0
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "macro keep-outs" "$intruders cells within $macro_halo um of a macro"

# Check the scan chains from each scan_in to its scan_out, looking through buffers, inverters and lockup
# latches, and through each hardened block's segment of the same number
proc reach {net} {
  set next ""
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend ports {*}[lmap port [$net getBTerms] {$port getName}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
        set next [list $inst QN 1]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> segment]} {
        set next [list $inst "scan_out\[$segment\]" [lindex $::segments $segment]]
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|DLL)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  list $next $ports
}

proc trace_chains {block count} {
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
      lappend broken "$chain (no ports)"
      lappend lengths 0
      continue
    }
    set net [$port getNet]
    set length 0
    set seen {}
    set ended 0
    while {$net ne "NULL"} {
      lassign [reach $net] next ports
      if {"scan_out\[$chain\]" in $ports} {
        set ended 1
      }
      if {$next eq ""} {
        break
      }
      lassign $next inst output flops
      if {[dict exists $seen [$inst getName]/$output]} {
        break
      }
      dict set seen [$inst getName]/$output 1
      incr length $flops
      set net [[$inst findITerm $output] getNet]
    }
    if {!$ended} {
      lappend broken "$chain (after $length flops)"
    }
    lappend lengths $length
  }
  list $lengths $broken
}

# Take the hardened blocks' segment lengths from their own placed database
set segments [lrepeat $scan_chain_target 0]
if {[llength $hardened_blocks]} {
  set lane_db [odb::dbDatabase_create]
  odb::read_db $lane_db $::env(LANE_DATABASE)
  lassign [trace_chains [[$lane_db getChip] getBlock] $scan_chain_target] segments lane_broken
  if {[llength $lane_broken]} {
    puts "NOTE the lane's own chains are broken: [join $lane_broken {, }]"
  }
}
lassign [trace_chains $block $scan_chain_target] lengths broken

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  } elseif {[[$inst getMaster] getName] in $hardened_blocks} {
    incr flops [tcl::mathop::+ {*}$segments]
  }
}
result [expr {[llength $broken] == 0}] "scan chains" \
  [expr {[llength $broken] ? "broken: [join $broken {, }]" : "$scan_chain_target chains, lengths $lengths"}]
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min $longest {*}$lengths]
result [expr {$longest > 0 && $longest <= 1.1 * $shortest}] "scan balance" "$shortest to $longest flops, within 10%"
result [expr {[tcl::mathop::+ 0 {*}$lengths] == $flops}] "scan coverage" \
  "[tcl::mathop::+ 0 {*}$lengths] of $flops scan flops on the chains"

# Check the top's outline and utilization, counting the cells of every lane copy
proc standard_cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set area [expr {$area + $size}]
    }
  }
  list $area $macro_area
}
if {[llength $hardened_blocks]} {
  lassign [standard_cell_area [[$lane_db getChip] getBlock]] lane_cells lane_macros
  set copies 0
  set top_macros 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    if {[$master getName] in $hardened_blocks} {
      incr copies
    } else {
      set top_macros [expr {$top_macros + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
  }
  lassign [standard_cell_area $block] top_cells
  set filled [expr {$top_cells + $top_macros + $copies * ($lane_cells + $lane_macros)}]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set utilization [expr {100 * $filled / $core_area}]
  result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] "utilization" [format \
    "%.1f%% of the core (cells %.0f + %d lanes x %.0f, macros %.0f + %d x %.0f um2), target %.0f%% +- %.0f" \
    $utilization $top_cells $copies $lane_cells $top_macros $copies $lane_macros $utilization_target \
    $utilization_tolerance]
  set aspect [expr {[$die dx] / double([$die dy])}]
  result [expr {abs($aspect - $aspect_target) <= 0.01}] "outline" [format "%.3f:1, target %.1f:1" $aspect $aspect_target]
} else {
  puts "NOTE utilization and outline are judged at the top level"
}

finish
