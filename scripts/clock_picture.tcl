# Clock nets of a level for its picture

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set output [open $::env(OUTPUT) w]
puts "clock_picture: reading [$block getName] from $::env(DATABASE)"

proc um {value} {
  format %.3f [expr {$value / $::dbu}]
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# The middle of a pin: a macro's own pin, or the middle of a cell
proc pin_um {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Write the die, rows and macros
puts $output "design [$block getName]"
puts $output "die [box_um [$block getDieArea]]"
foreach row [$block getRows] {
  puts $output "row [box_um [$row getBBox]]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[string match fakeram* [$master getName]] ? "macro" : "block"}]
    puts $output "$kind [$inst getName] [box_um [$inst getBBox]]"
  }
}

# The clock net on a tree cell's input, or NULL
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $net
    }
  }
  return NULL
}

# Give each clock net the stage of its driver
# Named cells of the tree set their stage, and every other buffer, such as a trim, the tree builder's or one of
# repair, takes the stage of its input net, so the AHB clock's gates and buffers follow its port.
proc stage_of {net} {
  set name [$net getName]
  if {[info exists ::stages($name)]} {
    return $::stages($name)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    set stage [expr {"hclk" in $ports ? "ahb" : ("clk" in $ports ? "root" : "other")}]
  } else {
    set inst [$driver getInst]
    set cell [$inst getName]
    set upper [input_net $inst]
    set upper_stage [expr {$upper eq "NULL" ? "other" : [stage_of $upper]}]
    if {$upper_stage eq "ahb"} {
      set stage ahb
    } elseif {[regexp {^clock_(root|lane_feed|hub)$} $cell]} {
      set stage root
    } elseif {[regexp {^clock_(branch_[a-z]+|tap_.*_\d+)$} $cell]} {
      set stage tap
    } elseif {[regexp {_leaf_\d+$} $cell]} {
      set stage leaf
    } elseif {[regexp {^clock_.*gate_\d+$} $cell] || [string match ICG* [[$inst getMaster] getName]]} {
      set stage gate
    } else {
      set stage $upper_stage
    }
  }
  set ::stages($name) $stage
  return $stage
}

# Write every wire of every clock net, or flight lines for a net that has none
set nets 0
set segments 0
set flights 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set stage [stage_of $net]
  incr nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          puts $output "wire $stage [[$shape getTechLayer] getName] [box_um $shape]"
          incr segments
        }
      }
    }
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set from [pin_um $driver]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      puts $output "line $stage $from [pin_um $iterm]"
      incr flights
    }
  }
}

# Mark the tree's buffers and clock gates by the stage that they drive
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB|ICG)} $master]} {
    continue
  }
  set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
  set output_pin [$inst findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]]
  set net [$output_pin getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  puts $output "cell $kind [stage_of $net] [$inst getName] [pin_um $output_pin]"
  incr cells
}
close $output

# Report the count of each stage
set counts [dict create root 0 tap 0 gate 0 leaf 0 ahb 0 other 0]
foreach {name stage} [array get ::stages] {
  dict incr counts $stage
}
puts "clock_picture: $nets clock nets, $segments wire segments, $flights flight lines, $cells tree cells"
set summary [lmap {stage count} $counts {list $stage $count}]
puts "clock_picture: nets by stage: [join $summary {, }]"
puts "clock_picture: wrote $::env(OUTPUT)"
