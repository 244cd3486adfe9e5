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

  // the stage holds two probes and its room is registered, so a tile's ready never waits for
  // the link arbiter's grant across the die, and room is given only while a probe taken now
  // would find a place with none leaving
  logic head_valid_q;
  logic [1:0] head_tile_q;
  logic [71:0] head_fields_q;
  logic tail_valid_q;
  logic [1:0] tail_tile_q;
  logic [71:0] tail_fields_q;
  logic room_q;

  logic [3:0] grant;
  logic [1:0] grant_index;
  logic [71:0] grant_fields;
  logic load;

  smc_rr_arbiter #(.N(4)) u_rr (
    .clk(clk),
    .rst_n(rst_n),
    .request(tile_valid),
    .advance(room_q),
    .grant(grant)
  );

  assign tile_ready = grant & {4{room_q}};
  assign load = room_q & (tile_valid != 4'd0);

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

  // places
  logic head_from_tail;
  logic head_load;
  logic tail_load;
  logic head_valid_next;
  logic tail_valid_next;

  assign head_from_tail = stage_taken & tail_valid_q;
  assign head_load = load & (~head_valid_q | (stage_taken & ~tail_valid_q));
  assign tail_load = load & head_valid_q & ~(stage_taken & ~tail_valid_q);
  assign head_valid_next = head_load | head_from_tail | (head_valid_q & ~stage_taken);
  assign tail_valid_next = tail_load | (tail_valid_q & ~stage_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      room_q <= 1'b1;
    end else begin
      head_valid_q <= head_valid_next;
      tail_valid_q <= tail_valid_next;
      room_q <= ~tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      head_tile_q <= tail_tile_q;
      head_fields_q <= tail_fields_q;
    end else if (head_load) begin
      head_tile_q <= grant_index;
      head_fields_q <= grant_fields;
    end
    if (tail_load) begin
      tail_tile_q <= grant_index;
      tail_fields_q <= grant_fields;
    end
  end

  assign stage_valid = head_valid_q;
  assign stage_tile = head_tile_q;
  assign stage_fields = head_fields_q;

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(load && tail_valid_q && !stage_taken));

endmodule
