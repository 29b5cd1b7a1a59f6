# Probe: the free rows and the cells in them
#
# Prints a database's placement blockages (the free rows of the floorplan) and, with BOX set to one of them in
# database units, the standard cells that overlap it, fill, taps and decaps left out.
#   DATABASE=build/flow/murau_vqm/2_floorplan.odb openroad -no_init -exit runs/probes/free_rows.tcl
#   DATABASE=build/flow/murau_vqm/final.odb BOX="x0 y0 x1 y1" openroad -no_init -exit runs/probes/free_rows.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax], soft [$blockage isSoft]"
}

if {[info exists ::env(BOX)]} {
  lassign $::env(BOX) x0 y0 x1 y1
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr count
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
  }
  puts [format "box of %.1f um2: %d cells, %.1f um2" [expr {($x1 - $x0) * double($y1 - $y0) / ($dbu * $dbu)}] \
    $count $area]
}
