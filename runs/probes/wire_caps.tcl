# Probe: estimated against extracted wire capacitance
#
# Opens a level's final database, and for each net driven by the cells listed in CELLS (or by every eighth cell
# when CELLS is "sample") prints the driver's place, the wire capacitance that placement estimates with the kit's
# wire values, and the one in the level's SS parasitics, in fF, into OUTPUT. Run from the repository:
#   LEVEL=murau_vqm_eco BUILD_DIR=build/flow/murau_vqm_eco BLOCKS_DIR=build/flow SDC_HELPER=... \
#     CELLS=added.txt OUTPUT=caps.txt openroad -no_init -exit runs/probes/wire_caps.tcl

source flow/load.tcl
load_stage $build/final.odb {slow}
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells to read
set cells {}
if {$::env(CELLS) eq "sample"} {
  set count 0
  foreach inst [$block getInsts] {
    if {[incr count] % 8 == 0 && ![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
} else {
  set input [open $::env(CELLS)]
  foreach name [split [string trim [read $input]] \n] {
    # DEF names escape brackets, which the database may or may not keep
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 200 "no cell $name"
    }
    lappend cells $inst
  }
  close $input
}

# Signal nets that they drive
set nets {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      dict set nets [$net getName] [$inst getLocation]
    }
  }
}
puts "Nets driven by [llength $cells] cells: [dict size $nets]"

# Wire capacitance of one net, the larger of its two values
proc wire_cap {name} {
  sta::redirect_string_begin
  catch {report_net -digits 4 [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]}
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance:\s+([0-9.e-]+)} $text -> value]} {
    return "-"
  }
  return [lindex [split $value -] end]
}

# Estimated, then extracted
estimate_parasitics -placement
set estimated [dict map {name place} $nets {wire_cap $name}]
read_spef $build/[$block getName]_slow.spef
set output [open $::env(OUTPUT) w]
dict for {name place} $nets {
  lassign $place x y
  puts $output [format "%s %.1f %.1f %s %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [dict get $estimated $name] [wire_cap $name]]
}
close $output
