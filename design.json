{
  "top": "smc_top",
  "files": [
    "rtl/common/smc_pkg.sv",
    "rtl/common/smc_clock_gate.sv",
    "rtl/common/smc_sync.sv",
    "rtl/common/smc_reset_sync.sv",
    "rtl/common/smc_core_reset_sync.sv",
    "rtl/common/smc_bank.sv",
    "rtl/tile/smc_prefix_or.sv",
    "rtl/tile/smc_probe_input.sv",
    "rtl/tile/smc_allocator.sv",
    "rtl/tile/smc_merge_array.sv",
    "rtl/tile/smc_completion.sv",
    "rtl/tile/smc_fanout_queue.sv",
    "rtl/tile/smc_return_queue.sv",
    "rtl/tile/smc_tile.sv",
    "rtl/top/smc_rr_arbiter.sv",
    "rtl/top/smc_probe_prearb.sv",
    "rtl/top/smc_link_arbiter.sv",
    "rtl/top/smc_resp_router.sv",
    "rtl/top/smc_link_buffer.sv",
    "rtl/top/smc_slot_table.sv",
    "rtl/top/smc_bank_sched.sv",
    "rtl/top/smc_return.sv",
    "rtl/top/smc_data_path.sv",
    "rtl/top/smc_mbist.sv",
    "rtl/top/smc_bist_ctrl.sv",
    "rtl/top/smc_tap.sv",
    "rtl/top/smc_counters.sv",
    "rtl/top/smc_axi_regs.sv",
    "rtl/top/smc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "axi_clk", "period_ns": 1.904, "target_ns": 1.904},
    {"port": "tap_tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": true},
    {"port": "tap_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "smc_top_tb",
    "files": ["tb/smc_ref_model.sv", "tb/smc_top_tb.sv"],
    "inc": [],
    "plusargs": ["+test=workload", "+test=throughput", "+test=latency", "+test=reset_core", "+test=reset_axi",
                 "+test=reset_tap", "+test=errors", "+test=late_beats", "+test=bist", "+test=jtag",
                 "+test=bank_order"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/smc_ref_model.sv",
  "macros": [
    {"name": "fakeram7_64x256", "model": ["tb/models/fakeram7_64x256.sv"]},
    {"name": "smc_tile", "lef": "build/flow/smc_tile/views/smc_tile.lef", "gds": "build/flow/smc_tile/6_final.gds",
     "lib": {"slow": "build/flow/smc_tile/views/smc_tile_ss.lib", "typical": "build/flow/smc_tile/views/smc_tile_tt.lib",
             "fast": "build/flow/smc_tile/views/smc_tile_ff.lib"}}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/smc_top/setup.tcl", "sdc": ["constraints/smc_top/flow.sdc"]},
  "goal": {"figure": "link_rate_vs_entries", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
