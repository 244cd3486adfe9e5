{
  "top": "smc_tile",
  "files": [
    "rtl/common/smc_pkg.sv",
    "rtl/common/smc_clock_gate.sv",
    "rtl/tile/smc_prefix_or.sv",
    "rtl/tile/smc_probe_input.sv",
    "rtl/tile/smc_allocator.sv",
    "rtl/tile/smc_merge_array.sv",
    "rtl/tile/smc_completion.sv",
    "rtl/tile/smc_fanout_queue.sv",
    "rtl/tile/smc_return_queue.sv",
    "rtl/tile/smc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.952, "target_ns": 0.952}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "smc_tile_tb",
    "files": ["tb/smc_ref_model.sv", "tb/smc_tile_tb.sv"],
    "inc": [],
    "plusargs": ["+test=basic", "+test=reuse", "+test=errors", "+test=slots", "+test=last_slot", "+test=hold", "+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/smc_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/smc_tile/setup.tcl", "sdc": ["constraints/smc_tile/flow.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
