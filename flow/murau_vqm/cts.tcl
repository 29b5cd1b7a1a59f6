# Top-level clock tree

source flow/load.tcl
source flow/clock_tree.tcl
load_stage $build/8_detail_place.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M6, where the trunk and the upper tree are routed
set_wire_rc -clock -layer M6

# Find the lane and the bands beside it
set lane ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    set lane $inst
  }
}
set lane_box [$lane getBBox]
set core [$block getCoreArea]

# The band of a location in dbu: west and east of the lane, or the channel under it
proc band_of {x} {
  if {$x < [$::lane_box xMin]} {
    return west
  } elseif {$x > [$::lane_box xMax]} {
    return east
  }
  return channel
}

# Move the cells that repair left over the lane into the channel under it
# Repair puts buffers on the Steiner points of long nets, and for nets between the bands those lie over the lane.
# The legalizer would push them out to the lane's nearest edge, up to 75 um away, and stretch the wires on both
# sides, so they are taken straight down to the channel, which the nets' wires take anyway.
proc move_off_lane {} {
  set moved 0
  set halo [expr {round($::macro_halo * $::dbu)}]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x > [$::lane_box xMin] && $x < [$::lane_box xMax] && $y > [$::lane_box yMin]} {
      $inst setLocation $x [expr {[$::lane_box yMin] - $halo - [[$inst getMaster] getHeight]}]
      incr moved
    }
  }
  puts "Moved $moved cells from over the lane into the channel"
}

# Take the buffers of nets that cross the lane down into the channel
# A net between the bands at the lane's height is routed around the lane through the channel, but the global
# router searches near each net's own box and finds no way through the lane. The buffers that legalization left at
# the lane's west and east edges on such nets go straight down to the channel's height, so that each part's box
# takes in the channel. Buffers away from the edges, such as a high-fanout tree's, stay where they are.
set lane_edge_reach 5.0
proc move_lane_crossings {} {
  set moved 0
  set channel_y [expr {([$::core yMin] + [$::lane_box yMin]) / 2}]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {$y < [$::lane_box yMin]} {
        continue
      }
      if {$x < [$::lane_box xMin]} {
        set west 1
      } elseif {$x > [$::lane_box xMax]} {
        set east 1
      }
    }
    if {!$west || !$east} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set edge [expr {min(abs($x - [$::lane_box xMin]), abs($x - [$::lane_box xMax]))}]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![$inst isFixed] && $y >= [$::lane_box yMin]
          && $edge < $::lane_edge_reach * $::dbu} {
        $inst setLocation $x $channel_y
        incr moved
      }
    }
  }
  puts "Moved $moved buffers of nets across the lane into the channel"
}

# Give a clock-gate clone whose clock pin is open the clock of its original gate
# The tree builder's clock-net repair for the AHB nets copies the AHB clock gate that clocks the lockup latch
# (clone_1_u_ahb/_215_, beside the latch in the west band), and the clone comes out with its CLK pin open
# (signoff-1, traced in signoff-3). Removing the clone instead put the latch's long wire on the gate's output and
# made the AHB registers 237 ps late.
proc reconnect_open_clones {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] ne "NULL" ||
        ![regexp {^clone_\d+_(.*)$} [$inst getName] -> original_name]} {
      continue
    }
    set original [$block findInst $original_name]
    if {$original eq "NULL" || [pin_net $original CLK] eq "NULL"} {
      continue
    }
    $clock_pin connect [pin_net $original CLK]
    puts "Connected the clock pin of [$inst getName] to [[pin_net $original CLK] getName], as $original_name's"
  }
}

flatten_clock_gates $clock_enable_and

# Take out the long-wire buffers of repair, which legalization pushed off the lane, and repair again
set long_wire_buffers [lmap inst [$block getInsts] {
  expr {[string match wire* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $long_wire_buffers]} {
  remove_buffers {*}$long_wire_buffers
}
puts "Removed [llength $long_wire_buffers] long-wire buffers"
estimate_parasitics -placement
repair_design
move_off_lane
move_lane_crossings
detailed_placement
global_connect

remove_clock_buffers {clk hclk}
reconnect_open_clones

# Take the lane's clock pin off the clock net
set lane_pin [$lane findITerm clk]
$lane_pin disconnect

# Put the root buffer inside the core next to the clock pin
set port [$block findBTerm clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set loads [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set root [add_buffer $clock_root_buffer clock_root [$port getNet] $loads [expr {[$pin_box xMax] / double($dbu) + 1.08}] \
  [expr {[$pin_box yMin] / double($dbu)}]]
set root_net [pin_net $root Y]

# Feed the lane's pin and the hub of the top's bands from the root, both in the channel under the lane's pin
# The lane's registers arrive its own insertion after its pin, the longest path of the design, so its pin is fed
# by one stage from the root and the top's bands are balanced to it.
set channel_y [expr {([$core yMin] + [$lane_box yMin]) / 2.0 / $dbu}]
set lane_pin_box [$lane_pin getBBox]
set lane_pin_x [expr {([$lane_pin_box xMin] + [$lane_pin_box xMax]) / 2.0 / $dbu}]
set lane_feed [add_buffer $clock_feed_buffer clock_lane_feed $root_net [list $lane_pin] $lane_pin_x $channel_y]
set hub [add_buffer $clock_hub_buffer clock_hub $root_net {} $lane_pin_x $channel_y]
set hub_net [pin_net $hub Y]

# Sort the core clock's sinks by band, splitting each clock gate into a copy for each band it reaches
set sinks [dict create]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst in [list $lane_feed $hub]} {
    continue
  }
  if {![string match ICG* [[$inst getMaster] getName]]} {
    dict lappend sinks [band_of [lindex [sink_item $iterm] 0]] $iterm
    continue
  }
  set groups [dict create]
  foreach load [[pin_net $inst GCLK] getITerms] {
    if {[$load isInputSignal]} {
      dict lappend groups [band_of [lindex [sink_item $load] 0]] $load
    }
  }
  set index 0
  dict for {band loads} $groups {
    set gate [expr {$index ? [copy_clock_gate $inst [name_of $inst]_$band $loads] : $inst}]
    dict lappend sinks $band [$gate findITerm CLK]
    incr index
  }
}

# Build each band's tree below a branch buffer of the hub, at the middle of the band's sinks
set stage {}
set rule_nets [list $root_net $hub_net]
set branches [dict create]
set band_stages [dict create]
dict for {band loads} $sinks {
  lassign [middle [lmap iterm $loads {sink_item $iterm}]] x y
  set branch [add_buffer $clock_tap_buffer clock_branch_$band $hub_net $loads $x $y]
  dict set branches $band $branch
  set band_stage [build_gate_stage [pin_net $branch Y] $clock_gate_size $clock_gate_span $clock_gate_buffer \
    clock_$band]
  build_leaf_stage $band_stage $clock_leaf_size $clock_leaf_span $clock_leaf_buffer $clock_gate_cells \
    $clock_gate_buffers
  set upper [build_upper_stages [pin_net $branch Y] $band_stage $clock_tap_size $clock_tap_spans $clock_tap_buffer \
    clock_tap_$band]
  lappend rule_nets [pin_net $branch Y] {*}$upper
  lappend stage {*}$band_stage
  dict set band_stages $band $band_stage
  puts "Band $band: [llength $loads] sinks, [llength $upper] upper buffers, [llength $band_stage] gate-stage cells"
}
assign_clock_rule $rule_nets $clock_layers

# Build the AHB clock's tree
# Only the core clock's upper nets keep a non-default rule. The builder would give the root net of each of its
# trees double spacing too, and global routing then spent its extra iterations taking that rule off again
# (top-route-3).
# The builder builds a tree below a gate only if the gate's own net is listed (top-route-5: the AHB gate's 65
# registers reached 242 ps of slew).
# Its clock-net repair (-repair_clock_nets) copies one AHB gate; reconnect_open_clones below clocks the copy.
set ahb_net [[$block findBTerm hclk] getNet]
set ahb_nets [list [$ahb_net getName]]
foreach iterm [$ahb_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend ahb_nets [[pin_net $inst GCLK] getName]
  }
}
clock_tree_synthesis -clk_nets $ahb_nets -buf_list $clock_buffers \
  -root_buf $clock_root_buffer -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -apply_ndr none

# Buffer the enables, which now reach several gate copies, and put the new cells on legal sites
estimate_parasitics -placement
repair_design
move_off_lane
move_lane_crossings
detailed_placement
global_connect

# Time the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means [report_stage_means $stage "Built tree"]

# Balance the top's registers to the lane's
# The lane's registers arrive its insertion, measured by its abstract stage, after its pin.
set report [open $::env(BLOCKS_DIR)/vqm_lane/reports/abstract_clock.txt]
if {![regexp -line {^core_clk slow registers \d+ arrival_ps min \S+ mean (\S+)} [read $report] -> lane_insertion]} {
  utl::error FLW 41 "the lane's clock report gives no mean register arrival"
}
close $report
set lane_registers [expr {[pin_arrival $lane_pin] + $lane_insertion}]
puts [format "Lane insertion %.1f ps, lane pin at %.1f ps, lane registers at %.1f ps" $lane_insertion \
  [pin_arrival $lane_pin] $lane_registers]

# Delay each band's branch by one cell for the delay that its median group lacks
set delays [dict keys $clock_trim_cells]
dict for {band branch} $branches {
  set values [lsort -real [lmap cell [dict get $band_stages $band] {
    expr {[dict exists $means $cell] ? [dict get $means $cell] : [continue]}
  }]]
  if {![llength $values]} {
    continue
  }
  set lack [expr {$lane_registers - [lindex $values [expr {[llength $values] / 2}]]}]
  set master ""
  dict for {delay cell} $clock_trim_cells {
    if {$delay <= $lack + [lindex $delays 0] / 2} {
      set master $cell
    }
  }
  if {$master ne ""} {
    lassign [$branch getLocation] x y
    add_buffer $master clock_branch_${band}_trim [pin_net $branch A] [list [$branch findITerm A]] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    puts [format "Band %s: median group %.1f ps before the lane's registers, delayed by %s" $band $lack $master]
  }
}
detailed_placement
global_connect
estimate_parasitics -placement
report_stage_means $stage "Bands delayed"

# Delay the early groups toward the lane's registers
trim_early_groups $stage $lane_registers $clock_trim_cells
move_off_lane
detailed_placement
global_connect
estimate_parasitics -placement
report_stage_means $stage "Trimmed tree"
puts [format "Lane pin at %.1f ps, lane registers at %.1f ps" [pin_arrival $lane_pin] \
  [expr {[pin_arrival $lane_pin] + $lane_insertion}]]
report_clock_tree 9_cts_before_repair

# Budget the ports again from the registers' mean arrival
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold with a margin for the top's view of the lane
# Gate cloning is off here too, though the AHB gate's clone comes from the tree builder's clock-net repair above.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
move_off_lane
move_lane_crossings
detailed_placement
global_connect
check_placement -verbose

check_macros
check_supplies

# Clock the clock-gate clones that were left without a clock, then stop on any clock pin still open
reconnect_open_clones
stop_on_open_clock_pins

write_stage $build/9_cts.odb
report_clock_tree 9_cts
report_stage 9_cts
