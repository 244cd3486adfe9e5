`timescale 1ns/1ps

module smc_top_scan_tb;

  `include "chains.svh"

  logic clock = 1'b0;
  logic axi_clock;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;

  // both functional clocks carry the 100 MHz shift clock
  always #5 clock = ~clock;

  // The AXI clock lags by 1 ns, longer than any skew between the trees, so
  // that a chain passing into it shifts correctly only through its lockup latch.
  assign #1 axi_clock = clock;

  smc_top dut (
    .core_clk(clock),
    .axi_clk(axi_clock),
    .core_rst_n(1'b1),
    .axi_rst_n(1'b1),
    .home_probe_valid('0),
    .home_probe_ready(),
    .home_probe_data('0),
    .home_cresp_valid(),
    .home_cresp_data(),
    .home_ret_valid(),
    .home_ret_ready('0),
    .home_ret_data(),
    .quad_probe_valid(),
    .quad_probe_data(),
    .quad_probe_credit('0),
    .quad_resp_valid('0),
    .quad_resp_data('0),
    .quad_data_valid('0),
    .quad_data_data('0),
    .quad_data_tag('0),
    .quad_data_credit(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr('0),
    .s_axi_awprot('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr('0),
    .s_axi_arprot('0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .tap_tck(1'b0),
    .tap_tms(1'b1),
    .tap_tdi(1'b0),
    .tap_trst_n(1'b0),
    .tap_tdo(),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(1'b1),
    .scan_mode(1'b1)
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
