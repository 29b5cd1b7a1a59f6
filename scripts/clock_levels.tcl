# Clock insertion and skew across the levels

source scripts/flat_session.tcl
set script [info script]

# Set the limits in ps: the whole tree, then its shares by level
# The shares are the specification's split from measured stage delays: the lane's spread takes most of the skew,
# and the top's registers are balanced into the lane's range.
set limits {
  insertion_ps 350
  skew_ps 80
  lane_insertion_ps 245
  lane_pin_ps 90
  lane_skew_ps 45
  top_skew_ps 60
  level_offset_ps 20
  memory_share_ps 25
}

# Measure every corner, each in a session of its own, and sum up
if {![info exists ::env(MODE)]} {
  set results [run_sessions $script {{func slow} {func typical} {func fast}}]
  set failures {}
  set worst {}
  dict for {session result} $results {
    lassign $result figures last
    if {![string match "PASS *" $last]} {
      lappend failures [expr {[regexp {^FAIL [^:]*: (.*)$} $last -> reason] ? "[lindex $session 1] $reason" \
        : "[lindex $session 1] ended without a result"}]
    }
    dict for {name value} $figures {
      if {![dict exists $worst $name] || $value > [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $value [lindex $session 1]]
      }
    }
  }
  puts [format "%-18s %10s %10s  %s" figure "worst ps" "limit ps" corner]
  dict for {name entry} $worst {
    lassign $entry value where
    puts [format "%-18s %10.1f %10s  %s" $name $value [dict get $limits $name] $where]
  }
  if {[llength $failures]} {
    puts "FAIL clock_levels: [join $failures {; }]"
    exit 1
  }
  set summary [lmap name [dict keys $limits] {
    format "%s %.1f (%s)" $name {*}[dict get $worst $name]
  }]
  puts "PASS clock_levels [join $summary {, }]"
  exit 0
}

# Read the session's views
set mode $::env(MODE)
set corner $::env(CORNER)
if {[catch {load_flat $mode $corner} message]} {
  puts "FAIL clock_levels $corner: $message"
  exit 1
}

# Take each clock pin's arrival midway between its early and late arrival, which leaves the derates out
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "the clock reaches no rising edge at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc level_of {name} {
  foreach lane $::lanes {
    if {[string match $lane/* $name]} {
      return $lane
    }
  }
  return top
}

# Collect the arrivals at register and memory clock pins by level
puts "Measuring clock arrivals at $corner"
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  dict lappend arrivals [level_of $name] [arrival $pin]
}
set memories {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] {
  set name [get_full_name $macro]
  dict lappend memories [level_of $name] [arrival [get_pins $name/clk]]
}
dict for {level times} $arrivals {
  set count [expr {[dict exists $memories $level] ? [llength [dict get $memories $level]] : 0}]
  puts "$level: [llength $times] registers, $count memories"
}

# Take each lane's clock pin arrival at the first cells inside it
set pin_arrivals {}
foreach lane $lanes {
  set loads [get_pins -of_objects [get_nets $lane/clk] -filter "direction == input"]
  if {![llength $loads]} {
    error "nothing inside $lane is clocked from its clk pin"
  }
  dict set pin_arrivals $lane [tcl::mathfunc::min {*}[lmap pin $loads {arrival $pin}]]
}

proc spread {times} {
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

proc mean {times} {
  expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# Work out the figures, taking the worse lane for each lane share
set registers [concat {*}[dict values $arrivals]]
set everything [concat $registers {*}[dict values $memories]]
set top_registers [dict get $arrivals top]
set figures [dict create \
  insertion_ps [tcl::mathfunc::max {*}$everything] \
  skew_ps [spread $everything] \
  top_skew_ps [spread $top_registers] \
  memory_share_ps [expr {[spread $everything] - [spread $registers]}]]
set worse_lane {}
foreach lane $lanes {
  set lane_times [concat [dict get $arrivals $lane] [dict get $memories $lane]]
  set values [list \
    lane_pin_ps [dict get $pin_arrivals $lane] \
    lane_insertion_ps [expr {[tcl::mathfunc::max {*}$lane_times] - [dict get $pin_arrivals $lane]}] \
    lane_skew_ps [spread [dict get $arrivals $lane]] \
    level_offset_ps [expr {abs([mean [dict get $arrivals $lane]] - [mean $top_registers])}]]
  puts [format "%s: clock pin %.1f ps, own insertion %.1f ps, register skew %.1f ps, %.1f ps from the top's mean" \
    $lane {*}[lmap {name value} $values {set value}]]
  foreach {name value} $values {
    if {![dict exists $figures $name] || $value > [dict get $figures $name]} {
      dict set figures $name $value
      dict set worse_lane $name " at $lane"
    }
  }
}
puts [format "top: register skew %.1f ps, mean %.1f ps" [dict get $figures top_skew_ps] [mean $top_registers]]
puts [format "all: insertion %.1f ps, skew %.1f ps, of which the memories add %.1f ps" \
  [dict get $figures insertion_ps] [dict get $figures skew_ps] [dict get $figures memory_share_ps]]

# Hold each figure to its limit
set failures {}
dict for {name value} $figures {
  if {$value > [dict get $limits $name]} {
    set where [expr {[dict exists $worse_lane $name] ? [dict get $worse_lane $name] : ""}]
    lappend failures [format "%s %.1f over %s%s" $name $value [dict get $limits $name] $where]
  }
}
puts "figures [join [lmap {name value} $figures {format "%s %.1f" $name $value}]]"
if {[llength $failures]} {
  puts "FAIL clock_levels $corner: [join $failures {, }]"
  exit 1
}
puts "PASS clock_levels $corner [join [lmap {name value} $figures {format "%s %.1f" $name $value}] {, }]"
