module smc_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic scan_mode,
  output logic rst_n
);

  // both edges of the port are synchronized, so no flop of the domain sees the raw reset
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_port_n;
    stage2 <= stage1;
  end

  // held released in the scan modes so that the chains control every flop
  assign rst_n = stage2 | scan_mode;

endmodule
