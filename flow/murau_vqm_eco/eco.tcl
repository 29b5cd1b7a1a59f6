# Masking-coefficient ECO on the frozen top

source flow/load.tcl
source flow/eco.tcl
load_stage $::env(FROZEN_DATABASE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
puts "ECO: frozen database $::env(FROZEN_DATABASE), [llength [$block getInsts]] instances"

# Read the ECO logic's cell list
set input [open $::env(ECO_CELLS)]
set delta_ports {}
set delta_cells {}
foreach line [split [string trim [read $input]] \n] {
  switch -- [lindex $line 0] {
    port {
      dict set delta_ports [lindex $line 2] [lindex $line 1]
    }
    cell {
      lappend delta_cells [lrange $line 1 end]
    }
  }
}
close $input
puts "ECO: [dict size $delta_ports] port bits and [llength $delta_cells] cells in $::env(ECO_CELLS)"

# Remove the fill
# eco_begin removes only FILLER masters, and the decap cells would keep every gap in the rows closed.
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "ECO: removed $removed fill and decap cells"

# Open the free rows under the band-row macros
set free_rows_center ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free_rows_center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts [format "ECO: opening the free rows at %.2f %.2f to %.2f %.2f um" [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  odb::dbBlockage_destroy $blockage
}
if {$free_rows_center eq ""} {
  utl::error FLW 89 "the frozen database has no free rows for the change"
}

eco_begin

# Helpers for finding frozen objects
# The database keeps the brackets of a bit name escaped, as in the netlist's escaped names.
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [odb_name $name]]
  if {$net eq "NULL"} {
    utl::error FLW 80 "no net $name in the frozen database"
  }
  return $net
}

# The net on the QN pin of a frozen register bit, found by its RTL name
proc register_output {name} {
  set name [odb_name $name]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 81 "register $name matches [llength $found] cells"
  }
  set inst [lindex $found 0]
  set pin [$inst findITerm QN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 82 "register [$inst getName] ([[$inst getMaster] getName]) has no QN output"
  }
  return [$pin getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_sequential {inst} {
  expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [[$inst getMaster] getName]]}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The register and port pins that an input pin reaches through logic
proc reached_endpoints {iterm} {
  set inst [$iterm getInst]
  if {[is_sequential $inst]} {
    return [list "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
  }
  set key [$inst getName]
  if {[dict exists $::reach_cache $key]} {
    return [dict get $::reach_cache $key]
  }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend found {*}[reached_endpoints $load]
      }
    }
    foreach port [[$output getNet] getBTerms] {
      lappend found "port [$port getName]"
    }
  }
  set found [lsort -unique $found]
  dict set ::reach_cache $key $found
  return $found
}

# Move the loads of a frozen net whose logic reaches only the given endpoints to another net
# The endpoints are matched by regular expressions on cell/pin names without escapes.
proc move_loads {old new patterns} {
  set moved 0
  set kept 0
  foreach load [$old getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set ends [reached_endpoints $load]
    set inside 0
    foreach end $ends {
      foreach pattern $patterns {
        if {[regexp $pattern $end]} {
          incr inside
          break
        }
      }
    }
    if {$inside == 0} {
      incr kept
    } elseif {$inside == [llength $ends]} {
      $load connect $new
      incr moved
    } else {
      utl::error FLW 83 "[[$load getInst] getName] on [$old getName] reaches both moved and kept endpoints: $ends"
    }
  }
  eco_touch $old
  eco_touch $new
  if {$moved == 0} {
    utl::error FLW 84 "no load of [$old getName] reaches $patterns"
  }
  return [list $moved $kept]
}

# Connect the ECO logic's inputs to the frozen registers and unit inputs
# The detail-loss unit is register-bus unit 2, so its read data are bits 64 to 95 of rb_rdata.
set rdata_base 64
set port_nets [dict create \
  reset [find_net dlm_reset] \
  rb_valid [find_net {rb_select[2]}] \
  rb_write [find_net rb_write] \
  frame_start [find_net frame_start] \
  mask_valid_n [register_output u_dlm/u_mask/mask_valid] \
  mask_marker_n [register_output u_dlm/u_mask/mask_marker]]
foreach bit {2 3 4} {
  dict set port_nets "rb_addr\[$bit\]" [find_net "rb_addr\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set port_nets "rb_wdata\[$bit\]" [find_net "rb_wdata\[$bit\]"]
}
foreach bit {0 1} {
  dict set port_nets "vertical_level_n\[$bit\]" [register_output "u_dlm/u_mask/vertical_level\[$bit\]"]
}
for {set bit 5} {$bit <= 17} {incr bit} {
  dict set port_nets "mask_sum_n\[$bit\]" [register_output "u_dlm/u_mask/mask_sum\[$bit\]"]
}
for {set bit 0} {$bit < 50} {incr bit} {
  dict set port_nets "mask_centre_n\[$bit\]" [register_output "u_dlm/u_mask/mask_centre\[$bit\]"]
}
puts "ECO: found [dict size $port_nets] frozen nets for the inputs"

# Create the nets of the new stage, and move the subtraction and the stage valids onto them
# Each scaled bit replaces the mask-stage bit of the same polarity. The frozen threshold had 13 bits, and its top
# bit now reads a constant zero.
set reach_cache [dict create]
set moves 0
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [odb_name $name]]
  eco_touch $net
  return $net
}
set subtraction [list {^u_dlm/u_mask/masked\[\d+\]\[\d+\]\$.*/D$} {^u_dlm/u_mask/masked_denominator\[\d+\]\$.*/D$}]
for {set bit 0} {$bit < 50} {incr bit} {
  set net [new_net "u_dlm/u_mask/scaled_centre_n\[$bit\]"]
  dict set port_nets "scaled_centre_n\[$bit\]" $net
  lassign [move_loads [dict get $port_nets "mask_centre_n\[$bit\]"] $net $subtraction] moved kept
  incr moves $moved
}
for {set bit 0} {$bit <= 12} {incr bit} {
  set net [new_net "u_dlm/u_mask/scaled_threshold_n\[$bit\]"]
  dict set port_nets "scaled_threshold_n\[$bit\]" $net
  lassign [move_loads [dict get $port_nets "mask_sum_n\[[expr {$bit + 5}]\]"] $net [list {^u_dlm/u_mask/masked\[\d+\]\[\d+\]\$.*/D$}]] \
    moved kept
  incr moves $moved
}
foreach {name old target} {
  scaled_valid_n mask_valid_n {^u_dlm/u_mask/masked_valid\$.*/D$}
  scaled_marker_n mask_marker_n {^u_dlm/u_mask/masked_marker\$.*/D$}
} {
  set net [new_net "u_dlm/u_mask/$name"]
  dict set port_nets $name $net
  lassign [move_loads [dict get $port_nets $old] $net [list $target]] moved kept
  puts "ECO: $name takes $moved loads of the mask stage's valid or marker, $kept stay"
  incr moves $moved
}
puts "ECO: moved $moves frozen loads onto the new stage"

# Take the unit's busy term through the new stage
set busy [find_net u_dlm/u_mask/busy]
set frozen_busy [new_net u_dlm/u_mask/frozen_busy]
set driver [driver_of $busy]
puts "ECO: busy term from [[$driver getInst] getName] now passes the new stage"
$driver connect $frozen_busy
eco_touch $busy
dict set port_nets frozen_busy $frozen_busy
dict set port_nets busy $busy

# Drive the unit's read data from the read register in place of the tie cells
set idle {}
for {set bit 0} {$bit < 8} {incr bit} {
  set net [find_net "rb_rdata\[[expr {$rdata_base + $bit}]\]"]
  set driver [driver_of $net]
  lappend idle [$driver getInst]
  $driver disconnect
  eco_touch $net
  dict set port_nets "rb_rdata\[$bit\]" $net
}

# Remove the cells that now drive nothing, and the tie cells behind them
while {[llength $idle]} {
  set inst [lindex $idle 0]
  set idle [lrange $idle 1 end]
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    eco_touch $net
    if {[$iterm isInputSignal]} {
      set source [driver_of $net]
      if {$source ne "NULL" && [llength [$net getITerms]] == 2} {
        lappend idle [$source getInst]
      }
    }
  }
  puts "ECO: removed [$inst getName] ([[$inst getMaster] getName]), which drives nothing"
  odb::dbInst_destroy $inst
}

# Every port bit other than the clocks must now have a net
dict for {port direction} $delta_ports {
  if {$port ni {clk gated_clk} && ![dict exists $port_nets $port]} {
    utl::error FLW 85 "ECO port $port has no frozen net"
  }
}

# Create the cells of the ECO logic
# Flops become scan flops of the same pins, so that they can join a chain. The multiply's own flops are SLVT,
# and mask_gain, whose every bit drives a row of partial products, has the strongest drive: the multiply misses
# the period by 85 ps on extracted wires with LVT flops of the smallest drive (eco-2).
set created {}
set flops {}
foreach entry $delta_cells {
  lassign $entry name master pins
  if {$master eq "DFFHQNx1_ASAP7_75t_L"} {
    switch -regexp -- $name {
      {/mask_gain\[} {set master SDFHx4_ASAP7_75t_SL}
      {/scaled_threshold\[} {set master SDFHx1_ASAP7_75t_SL}
      default {set master SDFHx1_ASAP7_75t_L}
    }
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 86 "cannot create $name of $master"
  }
  foreach {pin net_name} $pins {
    if {$net_name in {clk gated_clk} || $net_name eq ""} {
      continue
    }
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } else {
      set net [$block findNet [odb_name $net_name]]
      if {$net eq "NULL"} {
        set net [new_net $net_name]
      }
    }
    [$inst findITerm $pin] connect $net
  }
  lappend created $inst
  if {[string match SDF* $master]} {
    lappend flops [list $inst [expr {[lsearch -exact $pins gated_clk] >= 0 ? "gated" : "core"}]]
  }
}
puts "ECO: created [llength $created] cells, [llength $flops] of them scan flops"

# Place the new cells
# The coefficient registers go to the spare cells at the register bus, and the frame-start load to the free rows
# under the band-row macros. Each flop of the new stage goes to the middle of the frozen pins on its own nets, and
# each gate to the middle of the flops and frozen pins that it drives, so that logic sits with its register.
proc spare_center {group} {
  set sx 0
  set sy 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_${group}_* [$inst getName]]} {
      lassign [center $inst] x y
      incr sx $x
      incr sy $y
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 88 "no spare cells of group $group"
  }
  list [expr {$sx / $count}] [expr {$sy / $count}]
}
set anchors [dict create regbus [spare_center regbus] rows $free_rows_center]

set positions [dict create]
foreach inst $created {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_dlm/(mask_written|read_coefficient)\[} $name]} {
    dict set positions [$inst getName] [dict get $anchors regbus]
  } elseif {[regexp {^u_dlm/mask_coefficient\[} $name]} {
    dict set positions [$inst getName] [dict get $anchors rows]
  }
}

proc frozen_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {![dict exists $::positions_all [[$other getInst] getName]]} {
        lappend points [center [$other getInst]]
      }
    }
  }
  return $points
}
proc mean {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]
}
set positions_all [dict create]
foreach inst $created {
  dict set positions_all [$inst getName] 1
}
foreach entry $flops {
  set inst [lindex $entry 0]
  set points [frozen_points $inst]
  if {![dict exists $positions [$inst getName]] && [llength $points]} {
    dict set positions [$inst getName] [mean $points]
  }
}

# Gather the multiply into one place: its result flops and mask_gain go to the middle of the result flops, so that
# its gates follow them there. Spread over the subtraction's loads, its wires cost more than its gates.
set product {}
foreach entry $flops {
  set inst [lindex $entry 0]
  if {[regexp {^u_dlm/u_mask/(scaled_threshold|mask_gain)\[} [string map {\\ {}} [$inst getName]]]} {
    lappend product $inst
  }
}
set points {}
foreach inst $product {
  if {[dict exists $positions [$inst getName]]} {
    lappend points [dict get $positions [$inst getName]]
  }
}
set product_center [mean $points]
foreach inst $product {
  dict set positions [$inst getName] $product_center
}

# The flops and frozen pins that a gate drives, through other new gates
set driven_cache [dict create]
proc driven_points {inst} {
  set key [$inst getName]
  if {[dict exists $::driven_cache $key]} {
    return [dict get $::driven_cache $key]
  }
  set points {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      set name [$other getName]
      if {$other eq $inst || ![$load isInputSignal]} {
        continue
      } elseif {![dict exists $::positions_all $name]} {
        lappend points [center $other]
      } elseif {[dict exists $::positions $name] && [string match SDF* [[$other getMaster] getName]]} {
        lappend points [dict get $::positions $name]
      } else {
        lappend points {*}[driven_points $other]
      }
    }
  }
  set points [lsort -unique $points]
  dict set ::driven_cache $key $points
  return $points
}

# A flop without frozen pins on its nets, such as mask_gain, joins the logic that it drives
foreach inst $created {
  if {![dict exists $positions [$inst getName]]} {
    set points [driven_points $inst]
    dict set positions [$inst getName] [expr {[llength $points] ? [mean $points] : [dict get $anchors rows]}]
  }
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $created {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {$x - $x % $site}] $y
  $inst setPlacementStatus PLACED
}
foreach {group label} {regbus "at the register bus" rows "beside the band-row macros"} {
  lassign [dict get $anchors $group] x y
  puts [format "ECO: anchor %s at %.1f %.1f um" $label [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set west 0
foreach inst $created {
  if {[lindex [dict get $positions [$inst getName]] 0] < [lindex [center [$block findInst u_lane]] 0]} {
    incr west
  }
}
puts "ECO: placed [llength $created] cells, $west of them west of the lane"

# Find the leaves of the clock tree, by the gate above each
# A leaf is a net on a frozen register's clock pin. The walk up passes buffers and inverters and notes the first
# clock gate, and a leaf that does not reach the clk port is in another domain.
proc clock_origin {net} {
  set gate ""
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      return [list [$port getName] $gate]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list "" $gate]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate $inst
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gate]
    }
  }
  return [list "" $gate]
}
set masking_gate_enable $busy
set leaves [dict create gated {} core {}]
set seen [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  lassign [clock_origin $net] root gate
  if {$root ne "clk"} {
    continue
  }
  if {$gate eq ""} {
    set domain core
  } elseif {[[$gate findITerm ENA] getNet] eq $masking_gate_enable} {
    set domain gated
  } else {
    continue
  }
  set sx 0
  set sy 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] x y
      incr sx $x
      incr sy $y
      incr sinks
    }
  }
  dict lappend leaves $domain [list $net [expr {$sx / $sinks}] [expr {$sy / $sinks}]]
}
puts "ECO: [llength [dict get $leaves gated]] leaves of the masking unit's gated clock,\
  [llength [dict get $leaves core]] leaves of the ungated core clock"

# Clock each new flop from the nearest leaf of its domain, at most a few more sinks on each
set leaf_extra 6
set added [dict create]
set early 0
foreach entry $flops {
  lassign $entry inst domain
  lassign [dict get $positions [$inst getName]] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $domain] {
    lassign $leaf net lx ly
    if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $leaf_extra} {
      continue
    }
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 87 "no clock leaf left for [$inst getName]"
  }

  # mask_gain launches the multiply, the longest path of the change: it takes the clock one buffer earlier, at
  # the input of the leaf's buffer. Its flops then sit near the middle of the top's register arrivals, where the
  # masking unit's leaves are the latest (eco-3).
  set buffer [[driver_of $best] getInst]
  if {[regexp {/mask_gain\[} [string map {\\ {}} [$inst getName]]] && [string match BUF* [[$buffer getMaster] getName]]} {
    set best [[$buffer findITerm A] getNet]
    incr early
  }
  [$inst findITerm CLK] connect $best
  dict incr added [$best getName]
  eco_touch $best
}
puts "ECO: clocked [llength $flops] flops from [dict size $added] clock nets, $early of them ahead of a leaf buffer"

# The product flops take their leaf's clock as the other new flops do
# A delay buffer in front of them (eco-7, eco-8) gave the multiply about 30 ps more, but clocked them up to 340 ps,
# 20 ps after the top's latest register, and widened the top's register spread to 75.6 ps against its 60 ps share.
# The multiply now gains that time from sizing on calibrated wires, below.

# Stitch the new flops into two chains
# The flops west of the lane and those east of it form a segment each, ordered from the nearest neighbour, and
# each segment is put between the last flop of a chain and its scan_out buffer. Two segments keep the chains within
# their balance.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $positions [$inst getName]]} {
    lappend scan_flops [list [[$inst findITerm SE] getNet] {*}[center $inst]]
  }
}
set lane [$block findInst u_lane]
set lane_middle [lindex [center $lane] 0]
set segments [dict create west {} east {}]
foreach entry $flops {
  set inst [lindex $entry 0]
  lassign [dict get $positions [$inst getName]] x y
  dict lappend segments [expr {$x < $lane_middle ? "west" : "east"}] $inst
}
set used_chains {}
dict for {side members} $segments {
  if {![llength $members]} {
    continue
  }

  # Order the segment
  set order [list [lindex $members 0]]
  set rest [lrange $members 1 end]
  while {[llength $rest]} {
    lassign [dict get $positions [[lindex $order end] getName]] x y
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $rest]} {incr i} {
      lassign [dict get $positions [[lindex $rest $i] getName]] nx ny
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lappend order [lindex $rest $best]
    set rest [lreplace $rest $best $best]
  }

  # Take the chain whose end is nearest the segment's first flop
  lassign [dict get $positions [[lindex $order 0] getName]] x y
  set best ""
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain in $used_chains} {
      continue
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer [[driver_of $out_net] getInst]
    set tail [[$buffer findITerm A] getNet]
    lassign [center [[driver_of $tail] getInst]] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $chain
      set best_distance $distance
      set best_buffer $buffer
      set best_tail $tail
    }
  }
  lappend used_chains $best

  # Link the segment
  set previous $best_tail
  foreach inst $order {
    lassign [dict get $positions [$inst getName]] x y
    set nearest ""
    foreach entry $scan_flops {
      lassign $entry net sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
    [$inst findITerm SE] connect $nearest
    eco_touch $nearest
    [$inst findITerm SI] connect $previous
    eco_touch $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$best_buffer findITerm A] connect $previous
  eco_touch $previous
  eco_touch $best_tail
  puts "ECO: [llength $order] flops $side of the lane stitched at the end of chain $best"
}

# Give each frozen net that also feeds frozen cells a buffer next to its driver, with the new loads below it
# Repair may then size and buffer the new side freely, while the frozen net gains only one load. Buffering across
# both kinds of load stopped repair (RSZ-3006 on the unit's reset).
set feeding [dict create]
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [lsearch -exact {SE SI CLK} [[$iterm getMTerm] getName]] < 0} {
      dict set feeding [$net getName] $net
    }
  }
}
set isolated 0
foreach net [dict values $feeding] {
  set driver [driver_of $net]
  if {$driver ne "NULL" && [dict exists $positions_all [[$driver getInst] getName]]} {
    continue
  }
  set new_loads {}
  set frozen_points {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    } elseif {[dict exists $positions_all [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    } else {
      lappend frozen_points [center [$iterm getInst]]
    }
  }
  if {![llength $frozen_points]} {
    continue
  }
  set master [expr {[llength $new_loads] >= 4 ? "BUFx8_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
  set buffer [odb::dbInst_create $block [$db findMaster $master] eco_isolation_$isolated]
  set output [new_net eco_isolation_net_$isolated]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $new_loads {
    $iterm connect $output
  }
  lassign [expr {$driver ne "NULL" ? [center [$driver getInst]] : [mean $frozen_points]}] x y
  $buffer setLocation [expr {$x - $x % $site}] $y
  $buffer setPlacementStatus PLACED
  lappend created $buffer
  dict set positions_all [$buffer getName] 1
  eco_touch $net
  incr isolated
}
puts "ECO: $isolated frozen nets feed the new logic through a buffer at their driver"

# The frozen mask-sum flops launch the multiply as mask_gain does: they take their SLVT twins, which have the same
# outline and pins, so that no wire changes. Sign-off read -10.4 ps from mask_sum[11] with their LVT cells (eco-3).
set swapped 0
for {set bit 5} {$bit <= 17} {incr bit} {
  set flop [[driver_of [dict get $port_nets "mask_sum_n\[$bit\]"]] getInst]
  set twin [$db findMaster [regsub {_L$} [[$flop getMaster] getName] {_SL}]]
  if {$twin ne "NULL" && $twin ne [$flop getMaster]} {
    $flop swapMaster $twin
    incr swapped
  }
}
puts "ECO: $swapped mask-sum flops swapped to their SLVT twins"

# Size and buffer the new logic for its clock
# The new cells are first legalized where they were put, so that repair times them on their own wires. Repair may
# then size and buffer the new cells and the nets between them, and nothing else. The coefficients cross the die from the
# register bus to the masking logic, and the multiply's inputs fan out to a dozen gates each: both need buffers.
detailed_placement
read_constraints
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $dont_use_cells]

set repairable [dict create]
foreach net [$block getNets] {
  set pins [$net getITerms]
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || ![llength $pins] || [llength [$net getBTerms]]} {
    continue
  }
  set new 1
  foreach iterm $pins {
    if {![dict exists $positions_all [[$iterm getInst] getName]]} {
      set new 0
      break
    }
  }
  if {$new} {
    dict set repairable [$net getName] 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $repairable [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $positions_all [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "ECO: repair may change the [dict size $repairable] nets between new cells, and no frozen net or cell"
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# Estimate the new wires as extraction reads them
# The new cells sit among frozen wires, so their nets take the lower layers and go round. On the eco-8 layout the
# multiply read +125.9 ps with the kit's wire values and +19.2 ps once extracted; with 1.5 times the resistance and
# 1.6 times the capacitance per micron it read +19.3 ps.
set file [open $::platform/setRC.tcl]
set found [regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $file] -> resistance capacitance]
close $file
if {!$found} {
  utl::error FLW 91 "no signal wire values found in the platform's setRC.tcl"
}
set_wire_rc -signal -resistance [expr {1.5 * $resistance}] -capacitance [expr {1.6 * $capacitance}]
puts "ECO: new wires estimated at 1.5 times the kit's resistance and 1.6 times its capacitance"

estimate_parasitics -placement
puts [format "ECO: setup %.1f ps at SS before repair" [worst_slack -max -corner slow]]
repair_design -slew_margin 20 -cap_margin 20
puts [format "ECO: setup %.1f ps at SS after slew and load repair" [worst_slack -max -corner slow]]
# With the kit's wire values the estimates read the multiply 100 ps or more above extraction (eco-2, eco-5, eco-8),
# and a margin of 170 ps stood in for that. On calibrated wires the margin only covers what moves once the new
# cells are legalized and routed. Repair stops where sizing gives out, so the margin is a ceiling.
# The worst of the whole top, which the stage prints, is a frozen net read as unrouted, so the multiply's own
# slack is printed too. Repair puts its buffers and larger cells where the old ones stood, on top of others, so
# each round is legalized and timed again before the next.
proc product_slack {} {
  set path [find_timing_paths -path_delay max -to [get_pins -hierarchical u_dlm/u_mask/scaled_threshold*/D]]
  format %.1f [get_property $path slack]
}
puts "ECO: multiply [product_slack] ps at SS before setup repair"
foreach round {1 2} {
  repair_timing -setup -setup_margin 60 -skip_buffer_removal -skip_gate_cloning
  set repaired [product_slack]
  detailed_placement
  estimate_parasitics -placement
  puts "ECO: multiply $repaired ps at SS after setup repair round $round, [product_slack] ps once legalized"
}

# A frozen cell may only change its threshold voltage, since it is locked in place: any other new size is taken
# back. Frozen buffers are kept, so that no frozen cell is removed. Then the marks are lifted for the later stages.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $positions_all $name] || ![dict exists $masters $name]} {
    continue
  }
  set master [dict get $masters $name]
  if {[$inst getMaster] ne $master && [[$inst getMaster] getWidth] != [$master getWidth]} {
    $inst swapMaster $master
    incr restored
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
estimate_parasitics -placement
puts [format "ECO: setup %.1f ps at SS after repair, %d frozen cells given back their size" \
  [worst_slack -max -corner slow] $restored]
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_electrical.txt

# Legalize the new cells and route every net again on its guides
# Routing only the touched nets stopped with DRT-1231 on a frozen flop's pin beside the new wires (signoff-9). The
# frozen nets keep their global-route guides, so their new wires take the same ways.
set eco_route_all 1
eco_finish

# Drop the nets that the removed cells left empty, now that the incremental global route has ended
# Destroyed while it runs, such a net stopped OpenROAD in global_route -end_incremental.
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    puts "ECO: removed the empty net [$net getName]"
    odb::dbNet_destroy $net
  }
}
check_antennas -report_file $build/reports/11_detail_route_antennas.rpt

write_stage $build/11_detail_route.odb

# Count the markers that the router left
set report [open $build/reports/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set out [open $build/reports/11_detail_route.txt w]
puts $out "route_violations $markers"
close $out
puts "route_violations $markers"
