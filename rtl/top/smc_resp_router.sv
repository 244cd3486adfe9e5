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

  // the tile is decoded ahead of the register, so each tile input comes straight from a flop
  logic [TILES*QUADS-1:0] valid_q;
  logic [27:0] fields_q [QUADS];

  for (genvar q = 0; q < QUADS; q++) begin : g_link
    logic [TILE_BITS-1:0] tile;

    assign tile = quad_resp_data[PRESP_BITS*q +: TILE_BITS];

    for (genvar t = 0; t < TILES; t++) begin : g_tile
      always_ff @(posedge clk) begin
        if (!rst_n)
          valid_q[QUADS*t+q] <= 1'b0;
        else
          valid_q[QUADS*t+q] <= quad_resp_valid[q] & (tile == TILE_BITS'(t));
      end
    end

    always_ff @(posedge clk) begin
      fields_q[q] <= quad_resp_data[PRESP_BITS*q +: 28];
    end

    assign presp_data[PRESP_BITS*q +: PRESP_BITS] = {20'd0, fields_q[q]};
  end

  assign presp_valid = valid_q;

endmodule
