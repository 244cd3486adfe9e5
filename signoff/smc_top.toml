include = "signoff/smc_top.limits.toml"
design = "design.json"

# axi_clk comes from the same source as core_clk, with its rising edges on every other core edge
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/flow/smc_top/synth/smc_top.v"
def = "build/flow/smc_top/6_final.def"
gds = "build/flow/smc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smc_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/smc_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/smc_top/bist.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "smc_tile"
lef = "build/flow/smc_tile/views/smc_tile.lef"
gds = "build/flow/smc_tile/6_final.gds"
lib = { slow = "build/flow/smc_tile/views/smc_tile_ss.lib", typical = "build/flow/smc_tile/views/smc_tile_tt.lib", fast = "build/flow/smc_tile/views/smc_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after placement, and both scan controls are low in functional operation"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
reason = "each reset port reaches only its own two-flop synchronizer, for assertion and release alike"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start*"]
reason = "bist start from the tap, a tck level held for a whole tck period, into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.result_done*"]
reason = "bist done into a two-flop synchronizer on tck"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.result_fail*", "u_bist_ctrl.tested*"]
reason = "fail and per-bank done change one core cycle before done rises and are held until the next run, and the tap reads them only under the synchronized done"

[[allow]]
what = "constant_output"
names = ["quad_probe_data[75]", "quad_probe_data[76]", "quad_probe_data[77]", "quad_probe_data[78]", "quad_probe_data[79]",
         "quad_probe_data[155]", "quad_probe_data[156]", "quad_probe_data[157]", "quad_probe_data[158]", "quad_probe_data[159]",
         "quad_probe_data[235]", "quad_probe_data[236]", "quad_probe_data[237]", "quad_probe_data[238]", "quad_probe_data[239]",
         "quad_probe_data[315]", "quad_probe_data[316]", "quad_probe_data[317]", "quad_probe_data[318]", "quad_probe_data[319]",
         "s_axi_bresp", "s_axi_rresp"]
reason = "reserved probe bits are sent as zero, and every AXI4-Lite access gets the OKAY response"
