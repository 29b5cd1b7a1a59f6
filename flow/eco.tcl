# Edits on a routed level

# Record the netlist
# Returns a dict of each cell's master and location and each cell pin's net, by name.
proc netlist_snapshot {} {
  set cells [dict create]
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set pins [list $name [[$iterm getMTerm] getName]] [$net getName]
      }
    }
  }
  dict create cells $cells pins $pins
}

# Write the edits between a snapshot and the netlist now, one command a line
# The lines are Tcl lists: net NAME, cell NAME MASTER X Y, swap NAME MASTER, remove NAME, and connect CELL PIN NET,
# with an empty NET for a pin that is left open.
proc write_netlist_changes {before file} {
  set after [netlist_snapshot]
  set old_cells [dict get $before cells]
  set new_cells [dict get $after cells]
  set old_pins [dict get $before pins]
  set new_pins [dict get $after pins]
  set old_nets [lsort -unique [dict values $old_pins]]
  set lines {}

  foreach net [lsort -unique [dict values $new_pins]] {
    if {[lsearch -sorted -exact $old_nets $net] < 0} {
      lappend lines [list net $net]
    }
  }
  foreach {name value} $new_cells {
    if {![dict exists $old_cells $name]} {
      lappend lines [list cell $name {*}$value]
    } elseif {[lindex [dict get $old_cells $name] 0] ne [lindex $value 0]} {
      lappend lines [list swap $name [lindex $value 0]]
    }
  }
  foreach {pin net} $new_pins {
    if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
      lappend lines [list connect {*}$pin $net]
    }
  }
  foreach {pin net} $old_pins {
    if {![dict exists $new_pins $pin] && [dict exists $new_cells [lindex $pin 0]]} {
      lappend lines [list connect {*}$pin {}]
    }
  }
  foreach name [dict keys $old_cells] {
    if {![dict exists $new_cells $name]} {
      lappend lines [list remove $name]
    }
  }

  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts "Wrote [llength $lines] netlist changes to $file"
}

# Start the edits
# Every placed cell is locked, so that legalization moves only new and resized cells, and the global router starts
# recording the nets that the edits touch.
proc eco_begin {} {
  set block [ord::get_db_block]
  set ::eco_cells [dict create]
  set ::eco_touched [dict create]
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      continue
    }
    set status [$inst getPlacementStatus]
    dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $status]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
}

# Mark a net for rerouting
proc eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_touched [$net getName] 1
  }
}

# Apply the lines of write_netlist_changes
proc apply_netlist_changes {file} {
  set block [ord::get_db_block]
  set input [open $file]
  set lines [split [string trim [read $input]] \n]
  close $input
  set counts [dict create net 0 cell 0 swap 0 remove 0 connect 0]

  foreach line $lines {
    set args [lassign $line command]
    switch -- $command {
      net {
        odb::dbNet_create $block [lindex $args 0]
      }
      cell {
        lassign $args name master x y
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      swap {
        lassign $args name master
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
      }
      remove {
        set inst [$block findInst [lindex $args 0]]
        foreach iterm [$inst getITerms] {
          eco_touch [$iterm getNet]
        }
        odb::dbInst_destroy $inst
      }
      connect {
        lassign $args name pin net
        set iterm [[$block findInst $name] findITerm $pin]
        eco_touch [$iterm getNet]
        if {$net eq ""} {
          $iterm disconnect
        } else {
          $iterm connect [$block findNet $net]
          eco_touch [$block findNet $net]
        }
      }
      "" {
        continue
      }
      default {
        utl::error FLW 70 "unknown netlist change: $line"
      }
    }
    dict incr counts $command
  }
  puts "Applied [join [lmap {key value} $counts {expr {"$value ${key}s"}}] {, }] from $file"
}

# Place, connect and route what the edits changed
# New and resized cells are legalized around the locked ones, each net of a new, moved or resized cell loses its
# wires, and only those nets are routed again.
proc eco_finish {} {
  set block [ord::get_db_block]
  detailed_placement
  global_connect

  set added 0
  set moved 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_cells $name]} {
      lassign [dict get $::eco_cells $name] master location status
      if {$status eq "PLACED"} {
        $inst setPlacementStatus PLACED
      }
      if {[$inst getLocation] ne $location} {
        incr moved
      } elseif {[[$inst getMaster] getName] ne $master} {
        incr resized
        if {[vt_twins $master [[$inst getMaster] getName]]} {
          continue
        }
      } else {
        continue
      }
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }

  set rerouted 0
  foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "ECO: $added cells added, $moved moved, $resized resized, $rerouted nets to route again"

  # Route every net again, on its own guides, where the caller asks for it
  # In an incremental run the router finds pin access only for the cells on touched nets. A frozen net that a
  # repair pass rips up beside the new wires then has a pin without access point, and routing stops (DRT-1231).
  if {[info exists ::eco_route_all] && $::eco_route_all} {
    set cleared 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    set rerouted [expr {$rerouted + $cleared}]
    puts "ECO: every net routed again, $cleared more nets cleared of their wires"
  }

  global_route -end_incremental
  if {$rerouted > 0} {
    set passes [expr {[info exists ::route_passes] ? $::route_passes : 64}]
    detailed_route -output_drc $::build/reports/eco_drc.rpt -droute_end_iter $passes -verbose 1
  }
}

# Two masters that differ only in their threshold voltage, whose outlines and pins are the same
proc vt_twins {first second} {
  expr {[regsub {_ASAP7_75t_[A-Z]+$} $first {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $second {}]}
}
