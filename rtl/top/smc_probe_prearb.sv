module smc_probe_prearb (
  input  logic clk,
  input  logic rst_n,

  input  logic [3:0] tile_valid,
  input  logic [4*72-1:0] tile_fields,
  output logic [3:0] tile_ready,

  output logic stage_valid,
  output logic [1:0] stage_tile,
  output logic [71:0] stage_fields,
  input  logic stage_taken
);

  logic valid_q;
  logic [1:0] tile_q;
  logic [71:0] fields_q;
  logic room;
  logic [3:0] grant;
  logic [1:0] grant_index;
  logic [71:0] grant_fields;

  assign room = rst_n & (~valid_q | stage_taken);

  smc_rr_arbiter #(.N(4)) u_rr (
    .clk(clk),
    .rst_n(rst_n),
    .request(tile_valid),
    .advance(room),
    .grant(grant)
  );

  assign tile_ready = grant & {4{room}};

  always_comb begin
    grant_index = 2'd0;
    grant_fields = '0;
    for (int t = 0; t < 4; t++) begin
      if (grant[t]) begin
        grant_index = 2'(t);
      end
      grant_fields = grant_fields | (tile_fields[72*t +: 72] & {72{grant[t]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else if (room)
      valid_q <= |tile_valid;
  end

  always_ff @(posedge clk) begin
    if (room && (tile_valid != 4'd0)) begin
      tile_q <= grant_index;
      fields_q <= grant_fields;
    end
  end

  assign stage_valid = valid_q;
  assign stage_tile = tile_q;
  assign stage_fields = fields_q;

endmodule
