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
name = ["rst_n"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["probe_hold"]
input_ns = [0.0, 0.300]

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
