rtl/common/smc_pkg.sv
rtl/common/smc_clock_gate.sv
rtl/common/smc_sync.sv
rtl/common/smc_reset_sync.sv
rtl/common/smc_core_reset_sync.sv
rtl/common/smc_bank.sv
rtl/tile/smc_prefix_or.sv
rtl/tile/smc_probe_input.sv
rtl/tile/smc_allocator.sv
rtl/tile/smc_merge_array.sv
rtl/tile/smc_completion.sv
rtl/tile/smc_fanout_queue.sv
rtl/tile/smc_return_queue.sv
rtl/tile/smc_tile.sv
rtl/top/smc_rr_arbiter.sv
rtl/top/smc_probe_prearb.sv
rtl/top/smc_link_arbiter.sv
rtl/top/smc_resp_router.sv
rtl/top/smc_link_buffer.sv
rtl/top/smc_slot_table.sv
rtl/top/smc_bank_sched.sv
rtl/top/smc_return.sv
rtl/top/smc_data_path.sv
rtl/top/smc_mbist.sv
rtl/top/smc_bist_ctrl.sv
rtl/top/smc_tap.sv
rtl/top/smc_counters.sv
rtl/top/smc_axi_regs.sv
rtl/top/smc_top.sv
tb/models/fakeram7_64x256.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/smc_ref_model.sv
tb/smc_top_tb.sv
