include = "signoff/smc_tile.limits.toml"
design = "designs/smc_tile.json"

[files]
synth = "build/flow/smc_tile/synth/smc_tile.v"
def = "build/flow/smc_tile/6_final.def"
gds = "build/flow/smc_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smc_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smc_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/smc_tile/capture.sdc"]

# port budgets, derived from the top's floorplan in the constraints reference
[[timing.port]]
name = ["probe_valid", "probe_data", "probe_ready", "cresp_valid", "cresp_data"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["qprobe_valid"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["qprobe_ready"]
input_ns = [0.0, 0.515]

[[timing.port]]
name = ["qprobe_data"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["presp_valid"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["presp_data"]
input_ns = [0.0, 0.510]

[[timing.port]]
name = ["slot_rsv_valid", "slot_rsv_index", "slot_rel_valid", "slot_rel_index", "slot_ret_valid", "slot_ret_index"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["slot_ret_ready", "slot_free_valid", "slot_free_index"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["rst_n", "probe_hold"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["tile_idle", "evt_probe", "evt_cresp", "evt_resp_drop"]
output_ns = [0.0, 0.630]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

# drivers and loads of every port, the clock and the reset included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the entries and slots only fill for the first round trip, before any response or line, and the
# drain after the window sends no probes, so power is taken over the run's measured window
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_en is low in functional operation"

[[allow]]
what = "constant_output"
names = ["cresp_data[90]", "cresp_data[91]", "cresp_data[92]", "cresp_data[93]", "cresp_data[94]", "cresp_data[95]",
         "qprobe_data[60]", "qprobe_data[61]", "qprobe_data[62]", "qprobe_data[75]", "qprobe_data[76]", "qprobe_data[77]", "qprobe_data[78]", "qprobe_data[79]",
         "qprobe_data[140]", "qprobe_data[141]", "qprobe_data[142]", "qprobe_data[155]", "qprobe_data[156]", "qprobe_data[157]", "qprobe_data[158]", "qprobe_data[159]",
         "qprobe_data[220]", "qprobe_data[221]", "qprobe_data[222]", "qprobe_data[235]", "qprobe_data[236]", "qprobe_data[237]", "qprobe_data[238]", "qprobe_data[239]",
         "qprobe_data[300]", "qprobe_data[301]", "qprobe_data[302]", "qprobe_data[315]", "qprobe_data[316]", "qprobe_data[317]", "qprobe_data[318]", "qprobe_data[319]"]
reason = "reserved fields are sent as zero, and the tile field of a quadrant probe is filled in by the top's arbiter"

[[allow]]
what = "unread_input"
names = ["presp_data[0]", "presp_data[1]", "presp_data[2]", "presp_data[28]", "presp_data[29]", "presp_data[30]", "presp_data[31]", "presp_data[32]",
         "presp_data[33]", "presp_data[34]", "presp_data[35]", "presp_data[36]", "presp_data[37]", "presp_data[38]", "presp_data[39]", "presp_data[40]",
         "presp_data[41]", "presp_data[42]", "presp_data[43]", "presp_data[44]", "presp_data[45]", "presp_data[46]", "presp_data[47]", "presp_data[48]",
         "presp_data[49]", "presp_data[50]", "presp_data[76]", "presp_data[77]", "presp_data[78]", "presp_data[79]", "presp_data[80]", "presp_data[81]",
         "presp_data[82]", "presp_data[83]", "presp_data[84]", "presp_data[85]", "presp_data[86]", "presp_data[87]", "presp_data[88]", "presp_data[89]",
         "presp_data[90]", "presp_data[91]", "presp_data[92]", "presp_data[93]", "presp_data[94]", "presp_data[95]", "presp_data[96]", "presp_data[97]",
         "presp_data[98]", "presp_data[124]", "presp_data[125]", "presp_data[126]", "presp_data[127]", "presp_data[128]", "presp_data[129]", "presp_data[130]",
         "presp_data[131]", "presp_data[132]", "presp_data[133]", "presp_data[134]", "presp_data[135]", "presp_data[136]", "presp_data[137]", "presp_data[138]",
         "presp_data[139]", "presp_data[140]", "presp_data[141]", "presp_data[142]", "presp_data[143]", "presp_data[144]", "presp_data[145]", "presp_data[146]",
         "presp_data[172]", "presp_data[173]", "presp_data[174]", "presp_data[175]", "presp_data[176]", "presp_data[177]", "presp_data[178]", "presp_data[179]",
         "presp_data[180]", "presp_data[181]", "presp_data[182]", "presp_data[183]", "presp_data[184]", "presp_data[185]", "presp_data[186]", "presp_data[187]",
         "presp_data[188]", "presp_data[189]", "presp_data[190]", "presp_data[191]", "probe_data[126]", "probe_data[127]"]
reason = "the tile field and the reserved bits of a partial response, and the reserved bits of a probe, carry nothing that the tile uses"

