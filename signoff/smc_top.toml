include = "signoff/smc_top.limits.toml"
design = "design.json"

# the filled L outline holds about 3.5 million filler cells, so every tool gets three times its time-out
patience = 3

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
report = "build/checks/smc_tile-full/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after placement, and both scan controls are low in functional operation"

# supply bumps at 50 um in both directions, centred 25 um in from the die's lower left corner,
# VSS over the even columns and VDD over the odd ones; each bump feeds its M9 strap over its
# 16 um pad, given here as three points along the strap
[power]
sources.VDD = [
  ["M9", 75.0, 18.0], ["M9", 75.0, 25.0], ["M9", 75.0, 32.0],
  ["M9", 175.0, 18.0], ["M9", 175.0, 25.0], ["M9", 175.0, 32.0],
  ["M9", 275.0, 18.0], ["M9", 275.0, 25.0], ["M9", 275.0, 32.0],
  ["M9", 375.0, 18.0], ["M9", 375.0, 25.0], ["M9", 375.0, 32.0],
  ["M9", 475.0, 18.0], ["M9", 475.0, 25.0], ["M9", 475.0, 32.0],
  ["M9", 575.0, 18.0], ["M9", 575.0, 25.0], ["M9", 575.0, 32.0],
  ["M9", 675.0, 18.0], ["M9", 675.0, 25.0], ["M9", 675.0, 32.0],
  ["M9", 775.0, 18.0], ["M9", 775.0, 25.0], ["M9", 775.0, 32.0],
  ["M9", 875.0, 18.0], ["M9", 875.0, 25.0], ["M9", 875.0, 32.0],
  ["M9", 75.0, 68.0], ["M9", 75.0, 75.0], ["M9", 75.0, 82.0],
  ["M9", 175.0, 68.0], ["M9", 175.0, 75.0], ["M9", 175.0, 82.0],
  ["M9", 275.0, 68.0], ["M9", 275.0, 75.0], ["M9", 275.0, 82.0],
  ["M9", 375.0, 68.0], ["M9", 375.0, 75.0], ["M9", 375.0, 82.0],
  ["M9", 475.0, 68.0], ["M9", 475.0, 75.0], ["M9", 475.0, 82.0],
  ["M9", 575.0, 68.0], ["M9", 575.0, 75.0], ["M9", 575.0, 82.0],
  ["M9", 675.0, 68.0], ["M9", 675.0, 75.0], ["M9", 675.0, 82.0],
  ["M9", 775.0, 68.0], ["M9", 775.0, 75.0], ["M9", 775.0, 82.0],
  ["M9", 875.0, 68.0], ["M9", 875.0, 75.0], ["M9", 875.0, 82.0],
  ["M9", 75.0, 118.0], ["M9", 75.0, 125.0], ["M9", 75.0, 132.0],
  ["M9", 175.0, 118.0], ["M9", 175.0, 125.0], ["M9", 175.0, 132.0],
  ["M9", 275.0, 118.0], ["M9", 275.0, 125.0], ["M9", 275.0, 132.0],
  ["M9", 375.0, 118.0], ["M9", 375.0, 125.0], ["M9", 375.0, 132.0],
  ["M9", 475.0, 118.0], ["M9", 475.0, 125.0], ["M9", 475.0, 132.0],
  ["M9", 575.0, 118.0], ["M9", 575.0, 125.0], ["M9", 575.0, 132.0],
  ["M9", 675.0, 118.0], ["M9", 675.0, 125.0], ["M9", 675.0, 132.0],
  ["M9", 775.0, 118.0], ["M9", 775.0, 125.0], ["M9", 775.0, 132.0],
  ["M9", 875.0, 118.0], ["M9", 875.0, 125.0], ["M9", 875.0, 132.0],
  ["M9", 75.0, 168.0], ["M9", 75.0, 175.0], ["M9", 75.0, 182.0],
  ["M9", 175.0, 168.0], ["M9", 175.0, 175.0], ["M9", 175.0, 182.0],
  ["M9", 75.0, 218.0], ["M9", 75.0, 225.0], ["M9", 75.0, 232.0],
  ["M9", 175.0, 218.0], ["M9", 175.0, 225.0], ["M9", 175.0, 232.0],
  ["M9", 75.0, 268.0], ["M9", 75.0, 275.0], ["M9", 75.0, 282.0],
  ["M9", 175.0, 268.0], ["M9", 175.0, 275.0], ["M9", 175.0, 282.0],
  ["M9", 75.0, 318.0], ["M9", 75.0, 325.0], ["M9", 75.0, 332.0],
  ["M9", 175.0, 318.0], ["M9", 175.0, 325.0], ["M9", 175.0, 332.0],
  ["M9", 75.0, 368.0], ["M9", 75.0, 375.0], ["M9", 75.0, 382.0],
  ["M9", 175.0, 368.0], ["M9", 175.0, 375.0], ["M9", 175.0, 382.0]
]
sources.VSS = [
  ["M9", 25.0, 18.0], ["M9", 25.0, 25.0], ["M9", 25.0, 32.0],
  ["M9", 125.0, 18.0], ["M9", 125.0, 25.0], ["M9", 125.0, 32.0],
  ["M9", 225.0, 18.0], ["M9", 225.0, 25.0], ["M9", 225.0, 32.0],
  ["M9", 325.0, 18.0], ["M9", 325.0, 25.0], ["M9", 325.0, 32.0],
  ["M9", 425.0, 18.0], ["M9", 425.0, 25.0], ["M9", 425.0, 32.0],
  ["M9", 525.0, 18.0], ["M9", 525.0, 25.0], ["M9", 525.0, 32.0],
  ["M9", 625.0, 18.0], ["M9", 625.0, 25.0], ["M9", 625.0, 32.0],
  ["M9", 725.0, 18.0], ["M9", 725.0, 25.0], ["M9", 725.0, 32.0],
  ["M9", 825.0, 18.0], ["M9", 825.0, 25.0], ["M9", 825.0, 32.0],
  ["M9", 25.0, 68.0], ["M9", 25.0, 75.0], ["M9", 25.0, 82.0],
  ["M9", 125.0, 68.0], ["M9", 125.0, 75.0], ["M9", 125.0, 82.0],
  ["M9", 225.0, 68.0], ["M9", 225.0, 75.0], ["M9", 225.0, 82.0],
  ["M9", 325.0, 68.0], ["M9", 325.0, 75.0], ["M9", 325.0, 82.0],
  ["M9", 425.0, 68.0], ["M9", 425.0, 75.0], ["M9", 425.0, 82.0],
  ["M9", 525.0, 68.0], ["M9", 525.0, 75.0], ["M9", 525.0, 82.0],
  ["M9", 625.0, 68.0], ["M9", 625.0, 75.0], ["M9", 625.0, 82.0],
  ["M9", 725.0, 68.0], ["M9", 725.0, 75.0], ["M9", 725.0, 82.0],
  ["M9", 825.0, 68.0], ["M9", 825.0, 75.0], ["M9", 825.0, 82.0],
  ["M9", 25.0, 118.0], ["M9", 25.0, 125.0], ["M9", 25.0, 132.0],
  ["M9", 125.0, 118.0], ["M9", 125.0, 125.0], ["M9", 125.0, 132.0],
  ["M9", 225.0, 118.0], ["M9", 225.0, 125.0], ["M9", 225.0, 132.0],
  ["M9", 325.0, 118.0], ["M9", 325.0, 125.0], ["M9", 325.0, 132.0],
  ["M9", 425.0, 118.0], ["M9", 425.0, 125.0], ["M9", 425.0, 132.0],
  ["M9", 525.0, 118.0], ["M9", 525.0, 125.0], ["M9", 525.0, 132.0],
  ["M9", 625.0, 118.0], ["M9", 625.0, 125.0], ["M9", 625.0, 132.0],
  ["M9", 725.0, 118.0], ["M9", 725.0, 125.0], ["M9", 725.0, 132.0],
  ["M9", 825.0, 118.0], ["M9", 825.0, 125.0], ["M9", 825.0, 132.0],
  ["M9", 25.0, 168.0], ["M9", 25.0, 175.0], ["M9", 25.0, 182.0],
  ["M9", 125.0, 168.0], ["M9", 125.0, 175.0], ["M9", 125.0, 182.0],
  ["M9", 25.0, 218.0], ["M9", 25.0, 225.0], ["M9", 25.0, 232.0],
  ["M9", 125.0, 218.0], ["M9", 125.0, 225.0], ["M9", 125.0, 232.0],
  ["M9", 25.0, 268.0], ["M9", 25.0, 275.0], ["M9", 25.0, 282.0],
  ["M9", 125.0, 268.0], ["M9", 125.0, 275.0], ["M9", 125.0, 282.0],
  ["M9", 25.0, 318.0], ["M9", 25.0, 325.0], ["M9", 25.0, 332.0],
  ["M9", 125.0, 318.0], ["M9", 125.0, 325.0], ["M9", 125.0, 332.0],
  ["M9", 25.0, 368.0], ["M9", 25.0, 375.0], ["M9", 25.0, 382.0],
  ["M9", 125.0, 368.0], ["M9", 125.0, 375.0], ["M9", 125.0, 382.0]
]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func", "bist"]
reason = "each reset port reaches only the first stage of its own two-flop synchronizer, for assertion and release alike; the core reset's synchronizer has a second chain for the AXI4-Lite slave's hold, whose first stage is on core_clk and whose last on axi_clk, a timed path between the related clocks"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift", "capture"]
reason = "in the scan modes scan_mode holds each synchronized reset inactive after its synchronizer, whose flops stay off the chains, so a reset port reaches no flop that shifts or captures"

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
reason = "fail and per-bank done change one core cycle before done rises, or at a core reset, and the tap copies them into a register that follows them only while its synchronized done is low and holds them while it is high, so a capture under done reads a copy taken after they settled (assertion bist_status_consistent)"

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a chain of the top passes from the core_clk tree to the axi_clk tree"
