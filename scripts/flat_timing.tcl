# Flat timing across the levels

source scripts/flat_session.tcl
set script [info script]

# Time every mode and corner, each in a session of its own, and sum up
if {![info exists ::env(MODE)]} {
  set results [run_sessions $script {{func slow} {func fast} {shift slow} {shift fast}}]
  set failures {}
  set worst {}
  puts [format "%-12s %12s %14s %12s %14s" session "setup ps" "setup TNS ps" "hold ps" "hold TNS ps"]
  dict for {session result} $results {
    lassign $result figures last
    if {![string match "PASS *" $last]} {
      lappend failures [expr {[regexp {^FAIL [^:]*: (.*)$} $last -> reason] ? "[join $session /] $reason" \
        : "[join $session /] ended without a result"}]
    }
    if {![dict exists $figures hold_wns_ps]} {
      continue
    }
    set setup [expr {[dict exists $figures setup_wns_ps] ? [dict get $figures setup_wns_ps] : "-"}]
    set setup_total [expr {[dict exists $figures setup_tns_ps] ? [dict get $figures setup_tns_ps] : "-"}]
    puts [format "%-12s %12s %14s %12s %14s" [join $session /] $setup $setup_total \
      [dict get $figures hold_wns_ps] [dict get $figures hold_tns_ps]]
    dict for {name value} $figures {
      if {![dict exists $worst $name] || $value < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $value [join $session /]]
      }
    }
  }
  if {[llength $failures]} {
    puts "FAIL flat_timing: [join $failures {; }]"
    exit 1
  }
  set summary [lmap name {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} {
    format "%s %.1f (%s)" $name {*}[dict get $worst $name]
  }]
  puts "PASS flat_timing [join $summary {, }]"
  exit 0
}

# Read the session's views
set mode $::env(MODE)
set corner $::env(CORNER)
if {[catch {load_flat $mode $corner} message]} {
  puts "FAIL flat_timing $mode/$corner: $message"
  exit 1
}

# Measure setup at the slow corner and hold at every corner
puts "Timing $mode at $corner"
set sides [expr {$corner eq "slow" ? {setup hold} : {hold}}]
set figures {}
set failures {}
foreach side $sides {
  set delay [dict get {setup max hold min} $side]
  set worst [sta::worst_slack -$delay]
  set total [sta::total_negative_slack -$delay]
  dict set figures ${side}_wns_ps [format %.1f $worst]
  dict set figures ${side}_tns_ps [format %.1f $total]
  puts [format "%s worst slack %.1f ps, total negative slack %.1f ps" $side $worst $total]
  if {$worst < 0} {
    lappend failures [format "%s slack %.1f ps, TNS %.1f ps" $side $worst $total]
  }

  # List the worst paths through each lane's edge
  foreach lane $lanes {
    set paths [find_timing_paths -through [get_pins $lane/*] -path_delay $delay -group_path_count 5 \
      -endpoint_path_count 1 -sort_by_slack]
    puts "Worst $side paths across the edge of $lane"
    foreach path [lrange $paths 0 4] {
      puts [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

puts "figures $figures"
if {[llength $failures]} {
  puts "FAIL flat_timing $mode/$corner: [join $failures {, }]"
  exit 1
}
puts "PASS flat_timing $mode/$corner [join [lmap {name value} $figures {string cat $name " " $value}] {, }]"
