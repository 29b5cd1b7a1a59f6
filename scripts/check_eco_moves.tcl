# ECO cell movement, macros and pins

source [file join [file dirname [info script]] check_results.tcl]
set move_limit_pct 3.0

proc listed {names} {
  set shown [lrange [lsort $names] 0 9]
  if {[llength $names] > 10} {
    lappend shown "and [expr {[llength $names] - 10}] more"
  }
  join $shown {, }
}

# Read a database named by an environment variable into a database of its own
proc read_block {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL read: $variable names no readable database"
    exit 1
  }
  puts "Reading $variable $::env($variable)"
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $::env($variable)} message] || [$database getChip] eq "NULL"} {
    puts "FAIL read: $::env($variable) is not a database: $message"
    exit 1
  }
  return [[$database getChip] getBlock]
}

set frozen [read_block FROZEN]
set eco [read_block ECO]
set dbu [$frozen getDbUnitsPerMicron]

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# Compare every placed standard cell
# Filler and decap cells are left out, because the ECO takes them out of the rows where it places new cells.
puts "Comparing standard cells"
set cells 0
set moved {}
set removed {}
set resized 0
foreach inst [$frozen getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set other [$eco findInst [$inst getName]]
  if {$other eq "NULL"} {
    lappend removed [$inst getName]
  } elseif {[$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]} {
    lappend moved [$inst getName]
  } elseif {[[$other getMaster] getName] ne [$master getName]} {
    incr resized
  }
}
if {!$cells} {
  puts "FAIL read: $::env(FROZEN) holds no standard cells"
  exit 1
}
set added 0
foreach inst [$eco getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] && [$frozen findInst [$inst getName]] eq "NULL"} {
    incr added
  }
}
puts "Standard cells: $cells in the frozen design, [llength $moved] moved or turned, [llength $removed] removed,\
  $resized resized in place, $added added"
if {[llength $moved] + [llength $removed]} {
  puts "Moved or removed: [listed [concat $moved $removed]]"
}
set share [expr {100.0 * ([llength $moved] + [llength $removed]) / $cells}]
result [expr {$share <= $move_limit_pct}] "cell moves" [format "%.2f%% of %d standard cells moved, turned or removed,\
  at most %.0f%%" $share $cells $move_limit_pct]

# Compare every macro and hardened block
puts "Comparing macros"
set macros 0
set changed {}
foreach inst [$frozen getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set other [$eco findInst [$inst getName]]
  if {$other eq "NULL"} {
    lappend changed "[$inst getName] (removed)"
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$other getLocation] eco_x eco_y
  if {$x != $eco_x || $y != $eco_y || [$inst getOrient] ne [$other getOrient] ||
      [[$inst getMaster] getName] ne [[$other getMaster] getName]} {
    lappend changed "[$inst getName] ([um $x] [um $y] [$inst getOrient] to [um $eco_x] [um $eco_y] [$other getOrient])"
  }
}
foreach inst [$eco getInsts] {
  if {[[$inst getMaster] isBlock] && [$frozen findInst [$inst getName]] eq "NULL"} {
    lappend changed "[$inst getName] (added)"
  }
}
result [expr {![llength $changed]}] "macros" \
  [expr {[llength $changed] ? "moved, turned or changed: [listed $changed]" : "all $macros in place"}]

# Compare the die area
puts "Comparing the die area"
set boxes {}
foreach block [list $frozen $eco] {
  set die [$block getDieArea]
  lappend boxes [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {um $value}]
}
result [expr {[lindex $boxes 0] eq [lindex $boxes 1]}] "die area" \
  "frozen [lindex $boxes 0], ECO [lindex $boxes 1] um"

# Compare every pin by name, layer and box
proc pin_shapes {block} {
  set shapes {}
  foreach bterm [$block getBTerms] {
    set found {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$bterm getName] [lsort $found]
  }
  return $shapes
}
puts "Comparing pins"
set frozen_pins [pin_shapes $frozen]
set eco_pins [pin_shapes $eco]
set changed {}
dict for {name shapes} $frozen_pins {
  if {![dict exists $eco_pins $name]} {
    lappend changed "$name (removed)"
  } elseif {[dict get $eco_pins $name] ne $shapes} {
    lappend changed $name
  }
}
dict for {name shapes} $eco_pins {
  if {![dict exists $frozen_pins $name]} {
    lappend changed "$name (added)"
  }
}
result [expr {![llength $changed]}] "pins" \
  [expr {[llength $changed] ? "changed: [listed $changed]" : "all [dict size $frozen_pins] unchanged"}]

finish
