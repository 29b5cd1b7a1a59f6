# Constraints of one mode for the hand-off

source flow/load.tcl
set mode $::env(MODE)
set output $::env(OUTPUT)
set slacks_file $::env(SLACKS)
load_stage $build/final.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC_HELPER)

# Read constraint files and stop on any constraint that matches nothing
proc read_checked {files} {
  utl::teeStringBegin
  foreach file $files {
    read_sdc $file
  }
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*(not found|no valid objects).*$} $messages]
  if {[llength $unmatched]} {
    utl::error FLW 70 "constraints name objects that do not exist:\n[join $unmatched \n]"
  }
}

# Worst slacks that the written file must give again
proc worst_slacks {} {
  format "setup_slow_ps %.2f hold_slow_ps %.2f hold_fast_ps %.2f" [worst_slack -max -corner slow] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]
}

# Read a written file back in a fresh session, and compare its slacks with those of the sources
if {[info exists ::env(CHECK)]} {
  read_checked [list $output]
  set file [open $slacks_file]
  set expected [string trim [read $file]]
  close $file
  set found [worst_slacks]
  if {$found ne $expected} {
    utl::error FLW 71 "$output gives $found, the sources gave $expected"
  }
  puts "Read back $output: $found, as from the sources"
  exit
}

# Read the mode's files as sign-off does
set files [dict get [list func [list constraints/$sdc_level.sdc constraints/${sdc_level}_func.sdc] \
  shift [list constraints/${sdc_level}_shift.sdc]] $mode]
read_checked $files
set_propagated_clock [all_clocks]
set slacks [worst_slacks]
puts "Read $mode constraints of $level: $slacks"

# Resolve each port budget's reference to the register pin chosen on this layout
# The sources name the reference through a procedure of the sign-off installation, which a reader of the hand-off
# does not have. write_sdc is not used, because it drops the derates set on library cells.
set text ""
foreach file $files {
  set input [open $file]
  append text "\n# From $file\n" [read $input]
  close $input
}
foreach call [lsort -unique [regexp -all -inline {\[at_mean_arrival \w+\]} $text]] {
  regexp {(\w+)\]$} $call -> clock
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    utl::error FLW 72 "no single register pin was chosen for $clock: $chosen"
  }
  set pin [string range [lindex $chosen 0] [string length $clock,] end]
  set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  puts "Budgets on $clock count from $pin"
}

# Write the file and the slacks it must give
set file [open $output w]
puts $file "# [string totitle $mode] mode constraints of $level on its routed layout"
puts $file "# Written by flow/handoff_sdc.tcl from [join $files {, }]. Times are in ps and loads in fF."
puts $file $text
puts $file "# Propagate the clocks of the routed tree"
puts $file "set_propagated_clock \[all_clocks\]"
close $file
set file [open $slacks_file w]
puts $file $slacks
close $file
puts "Wrote $output"
