# Pass and fail lines of a project check

set passed 0
set failed 0

# One line a target
proc result {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# The counts, and the exit status: 1 if any target failed
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}
