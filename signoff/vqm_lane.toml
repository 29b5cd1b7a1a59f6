# Statistics lane: implementation

include = "signoff/vqm_lane.limits.toml"
design = "designs/vqm_lane.json"

[files]
synth = "build/flow/vqm_lane/1_synth.v"
odb = "build/flow/vqm_lane/final.odb"
gds = "build/flow/vqm_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vqm_lane.sdc", "constraints/vqm_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vqm_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# The detail-loss unit's memories, needed only to simulate the lane where it stands in the top
[[macro]]
name = "fakeram_256x64"

# Scan flops, their enable and the chains are added in the layout; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# Port budgets, taken from the top level's registers on both sides of the lane's edges
[[timing.port]]
name = ["in_*", "rst"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["mu_*", "vif_*"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Code that no input reaches
[[coverage.exclude]]
module = "vqm_lane_product"
text = ["rows_after(LEVELS) > 1"]
reason = "every instance has more than one row, so the compression always ends on two rows and the zero carry is never selected"
