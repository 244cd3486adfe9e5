module smc_link_arbiter
  import smc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_sync_n,

  input  logic [TILES-1:0] tile_valid,
  // verilator lint_off UNUSEDSIGNAL
  // the tiles drive the tile and reserved fields as zero
  input  logic [TILES*QPROBE_BITS-1:0] tile_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILES-1:0] tile_ready,

  output logic quad_probe_valid,
  output logic [QPROBE_BITS-1:0] quad_probe_data,
  input  logic quad_probe_credit
);

  // the tiles are identical and send a zero tile field, so the tile number is added here
  logic [TILES*72-1:0] tile_fields;

  for (genvar t = 0; t < TILES; t++) begin : g_fields
    assign tile_fields[72*t +: 72] = {tile_data[QPROBE_BITS*t+63 +: 12], tile_data[QPROBE_BITS*t +: 60]};
  end

  // pre-arbiters, tiles 0-3 and 4-7
  logic [1:0] stage_valid;
  logic [1:0] stage_tile [2];
  logic [71:0] stage_fields [2];
  logic [1:0] stage_taken;

  for (genvar h = 0; h < 2; h++) begin : g_half
    smc_probe_prearb u_prearb (
      .clk(clk),
      .rst_n(rst_n),
      .tile_valid(tile_valid[4*h +: 4]),
      .tile_fields(tile_fields[4*72*h +: 4*72]),
      .tile_ready(tile_ready[4*h +: 4]),
      .stage_valid(stage_valid[h]),
      .stage_tile(stage_tile[h]),
      .stage_fields(stage_fields[h]),
      .stage_taken(stage_taken[h])
    );
  end

  // link arbiter and credits
  // a returned credit is registered at the port before it is counted, so it can be spent one
  // cycle later than it arrives
  logic credit_return_q;
  logic [3:0] credits_q;
  logic credit_held;
  logic [1:0] grant;
  logic send;

  assign credit_held = credits_q != 4'd0;

  smc_rr_arbiter #(.N(2)) u_rr (
    .clk(clk),
    .rst_n(rst_n),
    .request(stage_valid & {2{credit_held}}),
    .advance(1'b1),
    .grant(grant)
  );

  assign stage_taken = grant;
  assign send = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_return_q <= 1'b0;
    else
      credit_return_q <= quad_probe_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_q <= 4'(PROBE_CREDITS);
    else if (credit_return_q && !send)
      credits_q <= credits_q + 4'd1;
    else if (!credit_return_q && send)
      credits_q <= credits_q - 4'd1;
  end

  // output register
  // the valid flop takes the synchronizer's output, one edge ahead of rst_n, so it is low from
  // the edge at which rst_n falls and drives the port without a gate
  logic out_valid_q;
  logic [74:0] out_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= send & rst_sync_n;
  end

  // the data flops load in every cycle, so that each drives its port and nothing else
  always_ff @(posedge clk) begin
    out_q <= grant[1] ? {stage_fields[1][71:60], 1'b1, stage_tile[1], stage_fields[1][59:0]}
                      : {stage_fields[0][71:60], 1'b0, stage_tile[0], stage_fields[0][59:0]};
  end

  assign quad_probe_valid = out_valid_q;
  assign quad_probe_data = {5'd0, out_q};

  credits_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits_q <= 4'(PROBE_CREDITS));

endmodule
