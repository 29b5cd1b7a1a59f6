# Probe: estimated parasitics as SPEF
#
# Opens a level's final database and writes the wire parasitics that placement estimates with the kit's wire
# values, at SS, into the SPEF file OUTPUT. Run from the repository:
#   LEVEL=murau_vqm_eco BUILD_DIR=build/flow/murau_vqm_eco BLOCKS_DIR=build/flow SDC_HELPER=... \
#     OUTPUT=estimated.spef openroad -no_init -exit runs/probes/estimated_spef.tcl

source flow/load.tcl
load_stage $build/final.odb {slow}
read_constraints
estimate_parasitics -placement -spef_file $::env(OUTPUT)
puts "Wrote $::env(OUTPUT)"
