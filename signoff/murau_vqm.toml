# Murau-VQM top level: implementation

include = ["signoff/murau_vqm.limits.toml", "signoff/murau_vqm_bumps.toml"]
design = "designs/murau_vqm.json"

[files]
synth = "build/flow/murau_vqm/1_synth.v"
odb = "build/flow/murau_vqm/final.odb"
gds = "build/flow/murau_vqm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/murau_vqm.sdc", "constraints/murau_vqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/murau_vqm_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The hardened lane, placed twice, with views written from its placed and routed layout
[[macro]]
name = "vqm_lane"
lef = "build/flow/vqm_lane/vqm_lane.lef"
gds = "build/flow/vqm_lane/final.gds"
lib = { slow = "build/flow/vqm_lane/vqm_lane_slow.lib", typical = "build/flow/vqm_lane/vqm_lane_typical.lib", fast = "build/flow/vqm_lane/vqm_lane_fast.lib" }

# Scan flops, their enable, lockup latches and the chains are added in the layout; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the hclk tree to the clk tree"

# Code that no input reaches
[[coverage.exclude]]
module = "vqm_lane_product"
text = ["rows_after(LEVELS) > 1"]
reason = "every instance has more than one row, so the compression always ends on two rows and the zero carry is never selected"
