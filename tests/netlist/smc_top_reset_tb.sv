`timescale 1ns/1ps

module smc_top_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 128;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic tap_tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic tap_trst_n = 1'b1;

  logic [7:0] home_probe_ready;
  logic [7:0] home_cresp_valid;
  logic [7:0] home_ret_valid;
  logic [3:0] quad_probe_valid;
  logic [3:0] quad_data_credit;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic tap_tdo;

  // the AXI clock rises with every other core clock edge, in the same time step
  initial forever begin
    #0.476 core_clk = 1'b1;
    axi_clk = 1'b1;
    #0.476 core_clk = 1'b0;
    #0.476 core_clk = 1'b1;
    #0.476 core_clk = 1'b0;
    axi_clk = 1'b0;
  end

  always #20 tap_tck = ~tap_tck;

  smc_top dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .home_probe_valid('0),
    .home_probe_ready(home_probe_ready),
    .home_probe_data('0),
    .home_cresp_valid(home_cresp_valid),
    .home_cresp_data(),
    .home_ret_valid(home_ret_valid),
    .home_ret_ready('0),
    .home_ret_data(),
    .quad_probe_valid(quad_probe_valid),
    .quad_probe_data(),
    .quad_probe_credit('0),
    .quad_resp_valid('0),
    .quad_resp_data('0),
    .quad_data_valid('0),
    .quad_data_data('0),
    .quad_data_tag('0),
    .quad_data_credit(quad_data_credit),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr('0),
    .s_axi_awprot('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr('0),
    .s_axi_arprot('0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .tap_tck(tap_tck),
    .tap_tms(1'b1),
    .tap_tdi(1'b0),
    .tap_trst_n(tap_trst_n),
    .tap_tdo(tap_tdo),
    .scan_in('0),
    .scan_out(),
    .scan_en(1'b0),
    .scan_mode(1'b0)
  );

  int unknown;
  bit reported [string];

  task automatic check(string name, logic [31:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index])) begin
        string label = width > 1 ? $sformatf("%s[%0d]", name, bit_index) : name;
        if (!reported.exists(label)) begin
          reported[label] = 1;
          unknown++;
          $display("%t: %s is %b after reset", $realtime, label, value[bit_index]);
        end
      end
  endtask

  // the TAP reset is a pulse while the clocks run
  initial begin
    #5 tap_trst_n = 1'b0;
    #10 tap_trst_n = 1'b1;
  end

  initial begin
    $timeformat(-9, 3, " ns", 10);
    unknown = 0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge axi_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge core_clk);
      check("home_probe_ready", home_probe_ready, 8);
      check("home_cresp_valid", home_cresp_valid, 8);
      check("home_ret_valid", home_ret_valid, 8);
      check("quad_probe_valid", quad_probe_valid, 4);
      check("quad_data_credit", quad_data_credit, 4);
      check("s_axi_awready", s_axi_awready, 1);
      check("s_axi_wready", s_axi_wready, 1);
      check("s_axi_bvalid", s_axi_bvalid, 1);
      check("s_axi_arready", s_axi_arready, 1);
      check("s_axi_rvalid", s_axi_rvalid, 1);
      check("tap_tdo", tap_tdo, 1);
    end

    $display("%0d control outputs unknown over %0d idle cycles after reset", unknown, IDLE_CYCLES);
    if (unknown != 0)
      $error("%0d control outputs unknown", unknown);
    $finish;
  end

endmodule
