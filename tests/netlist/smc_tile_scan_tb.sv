`timescale 1ns/1ps

module smc_tile_scan_tb;

  `include "chains.svh"

  logic clock = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;

  // shift clock of 100 MHz
  always #5 clock = ~clock;

  smc_tile dut (
    .core_clk(clock),
    .rst_n(1'b1),
    .probe_valid(1'b0),
    .probe_ready(),
    .probe_data('0),
    .cresp_valid(),
    .cresp_data(),
    .qprobe_valid(),
    .qprobe_ready('0),
    .qprobe_data(),
    .presp_valid('0),
    .presp_data('0),
    .slot_rsv_valid(),
    .slot_rsv_index(),
    .slot_rel_valid(),
    .slot_rel_index(),
    .slot_ret_valid(),
    .slot_ret_index(),
    .slot_ret_ready(1'b0),
    .slot_free_valid(1'b0),
    .slot_free_index('0),
    .probe_hold(1'b0),
    .tile_idle(),
    .evt_probe(),
    .evt_cresp(),
    .evt_resp_drop(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(
    .CHAINS(CHAIN_COUNT),
    .LENGTH(CHAIN_LENGTH),
    .INVERTS(CHAIN_INVERTS),
    .TRACED(CHAIN_TRACED),
    .LONGEST(LONGEST_CHAIN)
  ) check (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
