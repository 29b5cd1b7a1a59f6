# Clock tree

source flow/load.tcl
source flow/clock_tree.tcl
load_stage $build/8_detail_place.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]

# Estimate clock wires on M6, where the tree is routed, rather than at the platform's blended rate
set_wire_rc -clock -layer M6

flatten_clock_gates $clock_enable_and
remove_clock_buffers {clk}

# Put the root buffer inside the core next to the clock pin
# The port's own driver (BUFx2) cannot drive the tree's long first wires.
set port [$block findBTerm clk]
set box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set loads [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set root [add_buffer $clock_root_buffer clock_root [$port getNet] $loads \
  [expr {([$box xMin] + [$box xMax]) / 2.0 / [dbu]}] [expr {[$core yMin] / double([dbu])}]]
set root_net [pin_net $root Y]

# Build the tree from the gate stage up: every register sits below the root, the upper stages, one gate-stage
# cell and one leaf buffer
set stage [build_gate_stage $root_net $clock_gate_size $clock_gate_span $clock_gate_buffer clock]
build_leaf_stage $stage $clock_leaf_size $clock_leaf_span $clock_leaf_buffer $clock_gate_cells $clock_gate_buffers
set upper [build_upper_stages $root_net $stage $clock_tap_size $clock_tap_spans $clock_tap_buffer clock_tap]
assign_clock_rule [concat [list $root_net] $upper] $clock_layers
puts "Clock tree: root, [llength $upper] upper buffers, [llength $stage] gate-stage cells"

# Buffer the enables, which now reach several gate copies, and put the new cells on legal sites
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# Time the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 9_cts_built
set means [report_stage_means $stage "Built tree"]

# Delay the early groups toward the ninth decile of the groups' means
set sorted [lsort -real [dict values $means]]
set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
trim_early_groups $stage $target $clock_trim_cells
detailed_placement
global_connect
estimate_parasitics -placement
report_stage_means $stage "Trimmed tree"
report_clock_tree 9_cts_before_repair

# Budget the ports again from the registers' mean arrival
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold with a margin for the top's view of the lane
# No gate cloning, as in the top's stage; the lane's repair never cloned a gate (runs/lane-cts-3.rst)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
global_connect
check_placement -verbose

check_macros
check_supplies
stop_on_open_clock_pins

write_stage $build/9_cts.odb
report_clock_tree 9_cts
report_stage 9_cts
