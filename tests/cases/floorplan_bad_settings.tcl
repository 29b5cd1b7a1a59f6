# Lane settings with faults for the floorplan check

source flow/vqm_lane/settings.tcl

# Move the fidelity terms to the west edge
set pin_sides {
  west {clk rst in_* mu_* scan_* vif_*}
}

# Route signals on a power-only layer
set signal_layers {M2 M8}
