# Probe: where the clock path's cells stand
#
# Reads a level's database and a file of clock paths from clock_arrivals.tcl, and prints for each register its
# arrival, the Manhattan length from the root along its tree cells, and the last three cells with their places.
#   DATABASE=build/flow/murau_vqm/final.odb PATHS=tails.txt openroad -no_init -exit runs/probes/tree_cells.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place of a cell in um, or nothing
proc place {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    return {}
  }
  lassign [$inst getLocation] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

set input [open $::env(PATHS)]
while {[gets $input line] >= 0} {
  set time [lindex $line 0]
  set register [lindex $line 1]
  set cells [lrange $line 2 end]

  # Length along the tree
  set length 0.0
  set last {}
  foreach cell $cells {
    set here [place $cell]
    if {![llength $here]} {
      continue
    }
    if {[llength $last]} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
  }

  # Last three tree cells
  set tail [lmap cell [lrange $cells end-2 end] {
    format "%s (%s)" $cell [join [lmap value [place $cell] {format %.1f $value}] ", "]
  }]
  puts [format "%6.1f ps %6.1f um  %s: %s" $time $length $register [join $tail " > "]]
}
close $input
