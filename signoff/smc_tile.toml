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
name = ["qprobe_valid", "qprobe_data"]
output_ns = [0.0, 0.775]

[[timing.port]]
name = ["qprobe_ready"]
input_ns = [0.0, 0.540]

[[timing.port]]
name = ["presp_valid", "presp_data"]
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
