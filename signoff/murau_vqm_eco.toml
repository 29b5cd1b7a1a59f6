# Murau-VQM top level with the masking-coefficient ECO

include = ["signoff/murau_vqm.limits.toml", "signoff/murau_vqm_bumps.toml"]
design = "designs/murau_vqm_eco.json"

# A run on an earlier stage's database, or with the ECO, the frozen top or the lane's views from other folders,
# names them with -D
[vars]
stage = "final"
blocks = "build/flow"
eco = "build/flow/murau_vqm_eco"
frozen = "build/flow/murau_vqm"

# The ECO's database, written by the ECO script from the frozen top's final layout, and the patched RTL's netlist
[files]
synth = "$eco/1_synth.v"
odb = "$eco/$stage.odb"
gds = "$eco/final.gds"

# What the ECO keeps of the frozen top
# No frozen cell is moved. The new flops join the clock tree's leaves as sinks, and the tie cells and buffers that
# gave the detail-loss unit's read data its constant zero are removed.
[frozen]
start = "$frozen/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_dlm/mask_written*", "u_dlm/mask_coefficient*", "u_dlm/read_coefficient*",
  "u_dlm/u_mask/mask_gain*", "u_dlm/u_mask/scaled_*",
  "u_dlm/_09_*", "u_dlm/_10_*", "u_dlm/_11_*", "u_dlm/_12_*", "u_dlm/_13_*", "u_dlm/_14_*", "u_dlm/_15_*", "u_dlm/_16_*"]
reason = "the ECO adds its registers as new sinks of the existing clock leaves, and removes the tie cells and buffers that drove bits 7:0 of the detail-loss unit's read data"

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

# The hardened lane, which the ECO leaves as it is
[[macro]]
name = "vqm_lane"
lef = "$blocks/vqm_lane/vqm_lane.lef"
gds = "$blocks/vqm_lane/final.gds"
lib = { slow = "$blocks/vqm_lane/vqm_lane_slow.lib", typical = "$blocks/vqm_lane/vqm_lane_typical.lib", fast = "$blocks/vqm_lane/vqm_lane_fast.lib" }

# Scan flops, their enable, lockup latches and the chains are added in the layout; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes between the clk and hclk trees"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "every access is a whole word, and a transfer is taken on htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["s_axis_pix_tdata[10]", "s_axis_pix_tdata[11]", "s_axis_pix_tdata[12]", "s_axis_pix_tdata[13]", "s_axis_pix_tdata[14]", "s_axis_pix_tdata[15]", "s_axis_pix_tdata[26]", "s_axis_pix_tdata[27]", "s_axis_pix_tdata[28]", "s_axis_pix_tdata[29]", "s_axis_pix_tdata[30]", "s_axis_pix_tdata[31]"]
reason = "the 10-bit samples sit in bits 9:0 and 25:16 of the pair, and the other bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axis_pix_tuser[13]", "s_axis_pix_tuser[14]", "s_axis_pix_tuser[15]", "s_axis_prev_tlast"]
reason = "ignored bits of the pixel stream's tuser, and the previous-luma stream's tlast, which the interface ignores"

[[allow]]
what = "unread_input"
names = ["s_axis_pix_tuser[8]"]
reason = "a stripe starts on the pair after an eos, or on a sof, so the input does not read the sos flag"

# Code that no input reaches
[[coverage.exclude]]
module = "vqm_lane_product"
text = ["rows_after(LEVELS) > 1"]
reason = "every instance has more than one row, so the compression always ends on two rows and the zero carry is never selected"

# Crossings between the core clock and the AHB clock, in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_regbus.acknowledge"]
modes = ["func"]
reason = "four-phase handshake: the request and the acknowledge each pass a two-flop vqm_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage_n", "u_reset_sync.second_stage_n"]
modes = ["func"]
reason = "the asynchronous core reset is asserted at once and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reset"]
modes = ["func"]
reason = "the core reset enters the AHB domain only through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_address", "u_ahb.request_data"]
to = ["u_regbus.rb_write", "u_regbus.rb_addr", "u_regbus.rb_wdata"]
modes = ["func"]
reason = "held while the request is high, and taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regbus.response_error", "u_regbus.response_data"]
to = ["u_ahb.hreadyout", "u_ahb.hresp", "u_ahb.hrdata"]
modes = ["func"]
reason = "held while the acknowledge is high, and taken only on the synchronized acknowledge"

# At most 3% of the frozen top's standard cells move or go, out of the 37,309 in its final layout (signoff-1)
[[goal]]
figure = "frozen_cells_moved_pct"
value = "100.0 * (cells_moved + cells_removed) / 37309"
max = 3.0
