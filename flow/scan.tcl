# Scan flop swap

source flow/load.tcl
load_stage $build/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "the design has no scan_en net"
}

# Swap each plain flop for the scan flop of its drive and threshold
# The kit's scan flops have only QN, like DFFHQN, so D, CLK and QN keep their nets. SI stays open until the
# chains are stitched by location after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  $scan_flop setLocation {*}$location
  $scan_flop setOrient $orient
  $scan_flop setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Swapped $swapped flops for scan flops"

# Remove the clock gates whose enable synthesis reduced to a constant high, and clock their loads directly
# Such a gate only adds delay, and OpenSTA passes no rising edge through a gate held open, so its registers
# would go untimed.
set removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  set tied 0
  if {$enable ne "NULL"} {
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  incr removed
}
puts "Removed $removed clock gates held open"

# Move the test enable of every clock gate to scan_en
# Synthesis ties the inferred gates' SE low, since it cannot reach the port from inside a module.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr moved
  }
}
puts "Moved the test enable of $moved clock gates to scan_en"

remove_idle_cells

write_stage $build/4_scan.odb
