# Synthesis with inferred clock gates

# Gate enable registers of 8 bits or more ahead of flip-flop mapping. ORFS's script has no hook at that point, so
# its dfflibmap call is wrapped here; yosys -import keeps an existing command of the same name. The test enable is
# tied low for now and moved to scan_en in the database with the scan flops.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
