# Cell and memory figures of one level

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the logic cells by threshold voltage, and the macros by master
set cells 0
set slvt 0
set memory_area 0.0
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {[string match fakeram_* $name]} {
      set memory_area [expr {$memory_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    } elseif {$name eq "vqm_lane"} {
      incr copies
    }
    continue
  }
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}

puts "figure cells $cells"
puts "figure slvt_cells $slvt"
puts [format "figure memory_area_um2 %.3f" $memory_area]
puts "figure lane_copies $copies"
