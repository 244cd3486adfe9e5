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

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "capture", "bist"]
reason = "outside the shift mode the tester holds the chain inputs, and nothing samples them but the idle scan multiplexers"

[[allow]]
what = "constant_output"
names = ["quad_probe_data[75]", "quad_probe_data[76]", "quad_probe_data[77]", "quad_probe_data[78]", "quad_probe_data[79]",
         "quad_probe_data[155]", "quad_probe_data[156]", "quad_probe_data[157]", "quad_probe_data[158]", "quad_probe_data[159]",
         "quad_probe_data[235]", "quad_probe_data[236]", "quad_probe_data[237]", "quad_probe_data[238]", "quad_probe_data[239]",
         "quad_probe_data[315]", "quad_probe_data[316]", "quad_probe_data[317]", "quad_probe_data[318]", "quad_probe_data[319]",
         "s_axi_bresp", "s_axi_rresp"]
reason = "reserved probe bits are sent as zero, and every AXI4-Lite access gets the OKAY response"

[[allow]]
what = "unread_input"
names = ["quad_resp_data[28]", "quad_resp_data[29]", "quad_resp_data[30]", "quad_resp_data[31]", "quad_resp_data[32]", "quad_resp_data[33]", "quad_resp_data[34]",
         "quad_resp_data[35]", "quad_resp_data[36]", "quad_resp_data[37]", "quad_resp_data[38]", "quad_resp_data[39]", "quad_resp_data[40]", "quad_resp_data[41]",
         "quad_resp_data[42]", "quad_resp_data[43]", "quad_resp_data[44]", "quad_resp_data[45]", "quad_resp_data[46]", "quad_resp_data[47]", "quad_resp_data[76]",
         "quad_resp_data[77]", "quad_resp_data[78]", "quad_resp_data[79]", "quad_resp_data[80]", "quad_resp_data[81]", "quad_resp_data[82]", "quad_resp_data[83]",
         "quad_resp_data[84]", "quad_resp_data[85]", "quad_resp_data[86]", "quad_resp_data[87]", "quad_resp_data[88]", "quad_resp_data[89]", "quad_resp_data[90]",
         "quad_resp_data[91]", "quad_resp_data[92]", "quad_resp_data[93]", "quad_resp_data[94]", "quad_resp_data[95]", "quad_resp_data[124]", "quad_resp_data[125]",
         "quad_resp_data[126]", "quad_resp_data[127]", "quad_resp_data[128]", "quad_resp_data[129]", "quad_resp_data[130]", "quad_resp_data[131]", "quad_resp_data[132]",
         "quad_resp_data[133]", "quad_resp_data[134]", "quad_resp_data[135]", "quad_resp_data[136]", "quad_resp_data[137]", "quad_resp_data[138]", "quad_resp_data[139]",
         "quad_resp_data[140]", "quad_resp_data[141]", "quad_resp_data[142]", "quad_resp_data[143]", "quad_resp_data[172]", "quad_resp_data[173]", "quad_resp_data[174]",
         "quad_resp_data[175]", "quad_resp_data[176]", "quad_resp_data[177]", "quad_resp_data[178]", "quad_resp_data[179]", "quad_resp_data[180]", "quad_resp_data[181]",
         "quad_resp_data[182]", "quad_resp_data[183]", "quad_resp_data[184]", "quad_resp_data[185]", "quad_resp_data[186]", "quad_resp_data[187]", "quad_resp_data[188]",
         "quad_resp_data[189]", "quad_resp_data[190]", "quad_resp_data[191]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_awprot", "s_axi_arprot", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]",
         "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]",
         "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
         "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "reserved bits of the partial responses, the byte offset and protection of AXI4-Lite addresses, and write data and strobes above the register bits that are written"
