rtl/common/smc_pkg.sv
rtl/common/smc_clock_gate.sv
rtl/tile/smc_prefix_or.sv
rtl/tile/smc_probe_input.sv
rtl/tile/smc_allocator.sv
rtl/tile/smc_merge_array.sv
rtl/tile/smc_completion.sv
rtl/tile/smc_fanout_queue.sv
rtl/tile/smc_return_queue.sv
rtl/tile/smc_tile.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/smc_ref_model.sv
tb/smc_tile_tb.sv
