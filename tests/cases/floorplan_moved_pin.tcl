# Scratch copy of a placed database with one pin moved

# Move vif_valid from the east edge to the middle of the north edge
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set location [list [expr {[$die dx] / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]]
place_pin -pin_name vif_valid -layer M5 -location $location -pin_size {0.024 0.024} -force_to_die_boundary
write_db $::env(COPY)
puts "Moved vif_valid to the north edge in $::env(COPY)"
