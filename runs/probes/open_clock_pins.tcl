# Probe: open clock pins and cloned cells
#
# Counts the clock pins of a database's cells, lists those with no net, and lists the cells that repair cloned.
#   DATABASE=build/flow/vqm_lane/final.odb openroad -no_init -exit runs/probes/open_clock_pins.tcl

read_db $::env(DATABASE)
set pins 0
set open {}
set clones {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clone* [$inst getName]]} {
    lappend clones "[$inst getName] ([[$inst getMaster] getName])"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}} {
      incr pins
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[$mterm getName]"
      }
    }
  }
}
puts "clock pins $pins, open [llength $open]: [join $open {, }]"
puts "cloned cells [llength $clones]: [join $clones {, }]"
