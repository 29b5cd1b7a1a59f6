# Clock tree procedures of both levels

proc pin_net {inst pin} {
  [$inst findITerm $pin] getNet
}

proc name_of {inst} {
  string map {/ _ . _ [ _ ] _ \\ {}} [$inst getName]
}

proc dbu {} {
  [ord::get_db_block] getDbUnitsPerMicron
}

# Put a new buffer between a net and some of its loads, at a location in um
proc add_buffer {master name net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm connect $output
  }
  $buffer setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
  $buffer setPlacementStatus PLACED
  clear_of_row_ends $buffer
  return $buffer
}

# Keep a tree cell off the ends of its row
# A row that ends at a macro's halo is fed from its last M5 strap only, up to one strap pitch short of its end, so a
# clock cell there draws its current along a dead-end rail: the lane's worst drop sat on such a tap buffer
# (lane-route-6). The cell moves into the nearest row segment at its height, at least $::clock_row_end_margin um
# from either end, also when its group's middle lies over a macro.
proc clear_of_row_ends {inst} {
  if {![info exists ::clock_row_end_margin]} {
    return
  }
  if {![info exists ::row_segments]} {
    set ::row_segments {}
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      lappend ::row_segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set margin [expr {round($::clock_row_end_margin * [dbu])}]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best ""
  set distance inf
  foreach segment $::row_segments {
    lassign $segment x_min y_min x_max y_max
    set low [expr {$x_min + $margin}]
    set high [expr {$x_max - $margin - $width}]
    if {$y < $y_min || $y >= $y_max || $low > $high} {
      continue
    }
    set inside [expr {max($low, min($high, $x))}]
    if {abs($inside - $x) < $distance} {
      set distance [expr {abs($inside - $x)}]
      set best $inside
    }
  }
  if {$best ne ""} {
    $inst setLocation $best $y
  }
}

# Flatten nested clock gates
# A gate inside a gated group is moved onto the group's own clock, with the group's enable ANDed into its own.
# Both latches open in the same phase of the same clock, so every gated clock keeps its pulses, and every
# register then sits exactly one gate below the tree.
proc flatten_clock_gates {and_cell} {
  set block [ord::get_db_block]
  set and_master [[ord::get_db] findMaster $and_cell]
  set flattened 0
  set nested 1
  while {$nested} {
    set nested 0
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set driver [[pin_net $inst CLK] getFirstOutput]
      if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set outer [$driver getInst]
      set name [name_of $inst]
      set gate [odb::dbInst_create $block $and_master ${name}_enable_and]
      set enable [odb::dbNet_create $block ${name}_enable]
      [$gate findITerm A] connect [pin_net $outer ENA]
      [$gate findITerm B] connect [pin_net $inst ENA]
      [$gate findITerm Y] connect $enable
      [$inst findITerm ENA] connect $enable
      [$inst findITerm CLK] connect [pin_net $outer CLK]
      lassign [$inst getLocation] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr flattened
      set nested 1
    }
  }
  puts "Flattened $flattened nested clock gates"
}

# Remove the buffers that placement and repair put on clock nets, so that the trees start from bare nets
proc remove_clock_buffers {ports} {
  set block [ord::get_db_block]
  set nets [lmap port $ports {[$block findBTerm $port] getNet}]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [pin_net $inst GCLK]
    }
  }
  set buffers {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend nets [pin_net $inst Y]
      }
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  puts "Removed [llength $buffers] buffers from clock nets"
}

# The leaves of the scan_en tree, as x, y and net: each tree buffer whose net drives more than tree buffers
proc scan_enable_leaves {} {
  set leaves {}
  set nets [list [[ord::get_db_block] findNet scan_en]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [pin_net [$iterm getInst] Y]
      } else {
        set leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {$leaf && $driver ne "NULL"} {
      lappend leaves {*}[[$driver getInst] getLocation] $net
    }
  }
  return $leaves
}

# A pin's place for clustering, in dbu: a macro's pin itself, or the middle of a cell
proc sink_item {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# Split items of x, y and object into groups of at most $size items and $span um of width plus height, halving
# the longer side at the median each time
proc bisect {items size {span inf}} {
  if {![llength $items]} {
    return {}
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $size && $width + $height <= $span * [dbu])} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] [bisect [lrange $sorted $half end] $size $span]
}

# The middle of a group of items, in um
proc middle {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 0}]] / $count / [dbu]}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 1}]] / $count / [dbu]}]
  list $x $y
}

proc nearest_net {leaves x y} {
  set nearest ""
  set best inf
  foreach {leaf_x leaf_y net} $leaves {
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  return $nearest
}

# Copy a clock gate onto the same clock and enables, and move some of its loads to the copy
proc copy_clock_gate {inst name loads} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [$inst getMaster] $name]
  set gated [odb::dbNet_create $block ${name}_gclk]
  $gated setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "GCLK"} {
      [$gate findITerm GCLK] connect $gated
    } elseif {[$iterm getNet] ne "NULL"} {
      [$gate findITerm $pin] connect [$iterm getNet]
    }
  }
  foreach load $loads {
    $load connect $gated
  }
  $gate setLocation {*}[$inst getLocation]
  $gate setPlacementStatus PLACED
  return $gate
}

# Group the registers by bisection, and give each memory a group of its own
proc sink_groups {items size span} {
  set registers {}
  set memories {}
  foreach item $items {
    if {[[[[lindex $item 2] getInst] getMaster] isBlock]} {
      lappend memories [list $item]
    } else {
      lappend registers $item
    }
  }
  concat [bisect $registers $size $span] $memories
}

# Build the gate stage below a net
# Every register and memory of the net sits one gate stage below it: the registers behind a clock gate are split
# into copies of the gate, each clocking a group of at most $size sinks within $span um, and the ungated sinks into
# groups of the same size, each behind one buffer of a gate's delay. The copies share the gate's clock and enable,
# so each gated clock keeps its pulses, and each takes its test enable from the nearest leaf of the scan_en tree.
# Each memory's clock pin has a gate-stage cell of its own and no leaf buffer, so that it arrives about a leaf
# stage ahead of the registers, as its input hold wants.
# Returns the new gate stage's cells.
proc build_gate_stage {net size span buffer prefix} {
  set block [ord::get_db_block]
  set leaves [scan_enable_leaves]
  set stage {}
  set gates {}
  set ungated {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend ungated [sink_item $iterm]
    }
  }

  # Split the gates
  set copies 0
  foreach inst $gates {
    set sinks [lmap iterm [[pin_net $inst GCLK] getITerms] {
      expr {[$iterm isInputSignal] ? [sink_item $iterm] : [continue]}
    }]
    set name [name_of $inst]
    set index 0
    foreach group [sink_groups $sinks $size $span] {
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [copy_clock_gate $inst ${name}_split_$index [lmap item $group {lindex $item 2}]]
        incr copies
      }
      lassign [middle $group] x y
      $gate setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
      $gate setPlacementStatus PLACED
      clear_of_row_ends $gate
      set enable [nearest_net $leaves [expr {$x * [dbu]}] [expr {$y * [dbu]}]]
      if {$enable ne ""} {
        [$gate findITerm SE] connect $enable
      }
      lappend stage $gate
      incr index
    }
  }

  # Group the ungated sinks
  set index 0
  foreach group [sink_groups $ungated $size $span] {
    lappend stage [add_buffer $buffer ${prefix}_gate_$index $net [lmap item $group {lindex $item 2}] \
      {*}[middle $group]]
    incr index
  }
  puts "Gate stage of [$net getName]: [llength $gates] gates and $copies copies, $index buffers for\
    [llength $ungated] ungated sinks"
  return $stage
}

# Build the leaf stage below each cell of the gate stage
# Each cell's registers are split into groups of at most $size within $span um, each behind one leaf buffer, and each
# cell is sized for its number of leaves.
proc build_leaf_stage {stage size span buffer gate_cells buffer_cells} {
  set count 0
  foreach cell $stage {
    set gated [string match ICG* [[$cell getMaster] getName]]
    set net [pin_net $cell [expr {$gated ? "GCLK" : "Y"}]]
    set registers [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] ? [sink_item $iterm] : [continue]}
    }]
    set index 0
    foreach group [bisect $registers $size $span] {
      add_buffer $buffer [name_of $cell]_leaf_$index $net [lmap item $group {lindex $item 2}] {*}[middle $group]
      incr index
    }
    incr count $index

    # Size the cell for its leaves
    foreach {leaves master} [expr {$gated ? $gate_cells : $buffer_cells}] {
      if {$index <= $leaves} {
        $cell swapMaster [[ord::get_db] findMaster $master]
        break
      }
    }
  }
  puts "Leaf stage: $count buffers below [llength $stage] gate-stage cells"
}

# Build the upper stages between a net and the gate stage
# The gate stage's cells are grouped into groups of at most $size within the first span of $spans (um), each behind
# a tap buffer at its middle, and the taps again within the next span, and so on until the net drives at most
# $size loads. Returns the new nets, upper first.
proc build_upper_stages {net stage size spans buffer prefix} {
  set items [lmap cell $stage {
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    sink_item [$cell findITerm $input]
  }]
  set nets {}
  set level 0
  while {[llength $items] > $size || $level < [llength $spans]} {
    set span [expr {$level < [llength $spans] ? [lindex $spans $level] : "inf"}]
    set next {}
    set index 0
    foreach group [bisect $items $size $span] {
      set tap [add_buffer $buffer ${prefix}_${level}_$index $net [lmap item $group {lindex $item 2}] \
        {*}[middle $group]]
      lappend next [sink_item [$tap findITerm A]]
      lappend nets [pin_net $tap Y]
      incr index
    }
    puts "Upper stage $level of [$net getName]: $index buffers within $span um"
    set items $next
    incr level
  }
  return [lreverse $nets]
}

# Give nets the clock rule of double spacing on the clock layers
# Width stays at the minimum: the kit's rules M6.W.3 and M7.W.3 forbid a width of an even multiple of it, and the
# double-width rule left 204 markers in the top's GDS (top-route-5).
proc assign_clock_rule {nets layers} {
  if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
    set rule [list [lindex $layers 0]:[lindex $layers end] *2]
    create_ndr -name clock_trunk -spacing $rule
  }
  foreach net $nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# The core clock's arrival (ps) at a pin at the slow corner, or nothing at a pin of another clock
proc pin_arrival {iterm {required 1}} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals core_clk slow]} {
    if {!$required} {
      return ""
    }
    utl::error FLW 42 "no core clock arrival at [get_full_name $pin]"
  }
  expr {1e12 * [dict get $arrivals core_clk slow]}
}

# The core clock's arrival (ps) at every register clock pin, as a dictionary by pin
proc register_arrivals {} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    dict set arrivals [sta::sta_to_db_pin $pin] [expr {1e12 * [dict get $corners slow]}]
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# The mean arrival of the registers below each gate-stage cell, as a list of cell and ps
proc stage_means {stage} {
  set arrivals [register_arrivals]
  set means {}
  foreach cell $stage {
    set gated [string match ICG* [[$cell getMaster] getName]]
    set times {}
    foreach leaf [[pin_net $cell [expr {$gated ? "GCLK" : "Y"}]] getITerms] {
      if {![$leaf isInputSignal] || [[[$leaf getInst] getMaster] isBlock]} {
        continue
      }
      foreach iterm [[pin_net [$leaf getInst] Y] getITerms] {
        if {[dict exists $arrivals $iterm]} {
          lappend times [dict get $arrivals $iterm]
        }
      }
    }
    if {[llength $times]} {
      lappend means $cell [mean $times]
    }
  }
  return $means
}

# Report the spread of the gate stage's groups
proc report_stage_means {stage label} {
  set means [stage_means $stage]
  set values [dict values $means]
  puts [format "%s: %d groups, register means %.1f to %.1f ps, mean %.1f ps" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
  return $means
}

# Delay the early groups by one cell at most
# A group whose registers arrive early gets one delay cell ahead of its gate-stage cell, chosen from $cells (a list
# of nominal delay in ps and master, fastest first) for the delay it lacks, and swapped once more for the delay
# that it then measures. Only one cell is added, so that no delay chain builds up.
proc trim_early_groups {stage target cells} {
  set delays [dict keys $cells]
  set masters [dict values $cells]
  set trims [dict create]
  foreach {cell value} [stage_means $stage] {
    set index -1
    foreach delay $delays {
      if {$delay <= $target - $value + [lindex $delays 0] / 2} {
        incr index
      }
    }
    if {$index < 0} {
      continue
    }
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    lassign [$cell getLocation] x y
    set trim [add_buffer [lindex $masters $index] [name_of $cell]_trim [pin_net $cell $input] \
      [list [$cell findITerm $input]] [expr {$x / double([dbu])}] [expr {$y / double([dbu])}]]
    dict set trims $cell [list $trim $index]
  }
  puts [format "Delayed %d early groups by one cell toward %.1f ps" [dict size $trims] $target]

  # Correct each trim by one step for what it measures
  detailed_placement
  estimate_parasitics -placement
  set swapped 0
  foreach {cell value} [stage_means [dict keys $trims]] {
    lassign [dict get $trims $cell] trim index
    set slower [expr {$index + 1 < [llength $delays] ? [lindex $delays [expr {$index + 1}]] : inf}]
    set faster [expr {$index > 0 ? [lindex $delays [expr {$index - 1}]] : -inf}]
    set delay [lindex $delays $index]
    if {$target - $value > ($slower - $delay) / 2} {
      incr index
    } elseif {$value - $target > ($delay - $faster) / 2} {
      incr index -1
    } else {
      continue
    }
    $trim swapMaster [[ord::get_db] findMaster [lindex $masters $index]]
    incr swapped
  }
  puts "Swapped $swapped trims by one step"
}
