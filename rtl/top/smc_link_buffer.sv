module smc_link_buffer
  import smc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_sync_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic [LINK_BEATS-1:0] held_valid,
  output logic [LINK_BEATS*TILES-1:0] held_bank,
  input  logic [LINK_BEATS-1:0] pick,
  input  logic picked,
  output logic [LINK_BEATS-1:0] picked_entry,

  output logic [SLOT_BITS-1:0] out_slot,
  output logic out_beat,
  output logic [BEAT_BITS-1:0] out_data,

  output logic credit,
  output logic empty
);

  // a pick clears the entry from pickable_q at once and from occupied_q after the check stage,
  // so its flops still hold the beat in the write stage that follows
  logic [LINK_BEATS-1:0] pickable_q;
  logic [LINK_BEATS-1:0] occupied_q;
  logic [LINK_BEATS-1:0] out_entry_q;
  logic [LINK_BEATS-1:0] write_entry_q;
  logic credit_q;
  logic [TAG_BITS-TILE_BITS-1:0] entry_tag [LINK_BEATS];
  logic [BEAT_BITS-1:0] entry_data [LINK_BEATS];

  // arrival into the lowest free entry
  // the quadrant sends only against a credit, so a free entry always exists
  // the lowest free entry of the next cycle is kept in a flop, which is also the enable of that
  // entry's clock gate
  logic [LINK_BEATS-1:0] fill;
  logic [LINK_BEATS-1:0] occupied_next;
  logic [LINK_BEATS-1:0] lowest_free_q;
  logic [LINK_BEATS-1:0] lowest_free_next;
  logic held_seen;

  assign fill = {LINK_BEATS{in_valid & rst_n}} & lowest_free_q;
  assign occupied_next = (occupied_q & ~out_entry_q) | fill;

  always_comb begin
    held_seen = 1'b1;
    for (int e = 0; e < LINK_BEATS; e++) begin
      lowest_free_next[e] = ~occupied_next[e] & held_seen;
      held_seen = held_seen & occupied_next[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pickable_q <= '0;
      occupied_q <= '0;
      lowest_free_q <= LINK_BEATS'(1);
    end else begin
      pickable_q <= (pickable_q & ~pick) | fill;
      occupied_q <= occupied_next;
      lowest_free_q <= lowest_free_next;
    end
  end

  // the tile of each beat is kept decoded, so that the pick stage starts from a bank flop
  logic [TILES-1:0] in_bank;

  always_comb begin
    for (int b = 0; b < TILES; b++)
      in_bank[b] = in_tag[TILE_BITS-1:0] == TILE_BITS'(b);
  end

  for (genvar e = 0; e < LINK_BEATS; e++) begin : g_entry
    logic entry_clk;
    logic [TAG_BITS-TILE_BITS-1:0] tag_q;
    logic [TILES-1:0] bank_q;
    logic [BEAT_BITS-1:0] data_q;

    // The gate opens in every cycle in which the entry is the lowest free one, an enable from a
    // register, and the entry then takes whatever the link carries. An arriving beat would be
    // stored at that edge too, and only an arriving beat makes the entry occupied and pickable. A
    // held entry is not free, and a picked one becomes free in its write stage, whose last edge
    // is the one at which the bank takes the beat, so the entry holds the same beats as with a
    // gate that opened on arrivals alone. The gate's clock runs ahead of its registers by the
    // gated branch, so an enable that depended on quad_data_valid would have that much less of the
    // cycle than the registers' own inputs.
    smc_clock_gate u_gate (
      .clk(clk),
      .enable(lowest_free_q[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q <= in_tag[TAG_BITS-1:TILE_BITS];
      bank_q <= in_bank;
      data_q <= in_data;
    end

    assign entry_tag[e] = tag_q;
    assign entry_data[e] = data_q;
    assign held_bank[TILES*e +: TILES] = bank_q;
  end

  assign held_valid = pickable_q;

  // check stage, then write stage
  // the credit leaves in the check stage, so the next beat comes in the write stage at the
  // earliest and is stored at the edge that ends it, after the bank has taken the old one
  // the credit flop takes the synchronizer's output and drives the port without a gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_entry_q <= '0;
      write_entry_q <= '0;
      credit_q <= 1'b0;
    end else begin
      out_entry_q <= pick;
      write_entry_q <= out_entry_q;
      credit_q <= picked & rst_sync_n;
    end
  end

  logic [TAG_BITS-TILE_BITS-1:0] out_tag;

  always_comb begin
    out_tag = '0;
    out_data = '0;
    for (int e = 0; e < LINK_BEATS; e++) begin
      out_tag = out_tag | (entry_tag[e] & {(TAG_BITS-TILE_BITS){out_entry_q[e]}});
      out_data = out_data | (entry_data[e] & {BEAT_BITS{write_entry_q[e]}});
    end
  end

  assign out_slot = out_tag[SLOT_BITS-1:0];
  assign out_beat = out_tag[TAG_BITS-TILE_BITS-1];
  assign picked_entry = out_entry_q;

  // every beat that leaves the buffer, written or dropped, returns its credit
  assign credit = credit_q;
  assign empty = occupied_q == '0;

  arrival_has_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_valid |-> (occupied_q != '1));
  picked_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) picked == (pick != '0));
  lowest_free_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    lowest_free_q == (~occupied_q & (occupied_q + LINK_BEATS'(1))));
  held_entry_closed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((pickable_q | out_entry_q) & lowest_free_q) == '0);
  single_pick: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ((pick & (pick - LINK_BEATS'(1))) == '0) && ((pick & ~pickable_q) == '0));

endmodule
