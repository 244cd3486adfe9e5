module smc_core_reset_sync (
  input  logic core_clk,
  input  logic axi_clk,
  input  logic rst_port_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic axi_hold_n
);

  // the core domain's two-flop synchronizer, for assertion and release alike
  logic stage1;
  logic stage2;

  always_ff @(posedge core_clk) begin
    stage1 <= rst_port_n;
    stage2 <= stage1;
  end

  // a second two-flop chain of the same port for the AXI4-Lite slave's hold, its first stage on
  // core_clk and its last on axi_clk, whose edges are every other core edge. The first stage
  // falls at E1 with the core chain's, so the last falls at the first axi_clk edge after E1: E2 or
  // E3, never later than Ed (E3). It rises at the first axi_clk edge after R1, and the slave's
  // first transfer then completes at the axi_clk edge after that, R4 or R5, which is the first
  // axi_clk edge after Rd (R3).
  logic hold_stage1;
  logic hold_stage2;

  always_ff @(posedge core_clk) begin
    hold_stage1 <= rst_port_n;
  end

  always_ff @(posedge axi_clk) begin
    hold_stage2 <= hold_stage1;
  end

  // both held released in the scan modes so that the chains control every flop
  assign rst_n = stage2 | scan_mode;
  assign axi_hold_n = hold_stage2 | scan_mode;

endmodule
