module smc_resp_router
  import smc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [QUADS-1:0] quad_resp_valid,
  // verilator lint_off UNUSEDSIGNAL
  // the reserved bits of a response are ignored
  input  logic [QUADS*PRESP_BITS-1:0] quad_resp_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic [TILES*QUADS-1:0] presp_valid,
  output logic [QUADS*PRESP_BITS-1:0] presp_data
);

  // a response is registered as it comes in and its tile is decoded behind the register, where
  // the wire to the tiles has the rest of the cycle
  logic [QUADS-1:0] valid_q;
  logic [27:0] fields_q [QUADS];

  for (genvar q = 0; q < QUADS; q++) begin : g_link
    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q[q] <= 1'b0;
      else
        valid_q[q] <= quad_resp_valid[q];
    end

    always_ff @(posedge clk) begin
      fields_q[q] <= quad_resp_data[PRESP_BITS*q +: 28];
    end

    for (genvar t = 0; t < TILES; t++) begin : g_tile
      assign presp_valid[QUADS*t+q] = valid_q[q] & (fields_q[q][TILE_BITS-1:0] == TILE_BITS'(t));
    end

    assign presp_data[PRESP_BITS*q +: PRESP_BITS] = {20'd0, fields_q[q]};
  end

endmodule
