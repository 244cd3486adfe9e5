module smc_data_path
  import smc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_sync_n,
  input  logic scan_en,

  input  logic [QUADS-1:0] quad_data_valid,
  input  logic [QUADS*BEAT_BITS-1:0] quad_data_data,
  input  logic [QUADS*TAG_BITS-1:0] quad_data_tag,
  output logic [QUADS-1:0] quad_data_credit,

  input  logic [TILES-1:0] slot_rsv_valid,
  input  logic [TILES*SLOT_BITS-1:0] slot_rsv_index,
  input  logic [TILES-1:0] slot_rel_valid,
  input  logic [TILES*SLOT_BITS-1:0] slot_rel_index,
  input  logic [TILES-1:0] slot_ret_valid,
  input  logic [TILES*SLOT_BITS-1:0] slot_ret_index,
  output logic [TILES-1:0] slot_ret_ready,
  output logic [TILES-1:0] slot_free_valid,
  output logic [TILES*SLOT_BITS-1:0] slot_free_index,

  output logic [TILES-1:0] home_ret_valid,
  input  logic [TILES-1:0] home_ret_ready,
  output logic [TILES*BEAT_BITS-1:0] home_ret_data,

  input  logic bist_owns_banks,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [5:0] bist_addr,
  input  logic bist_data,
  output logic [TILES-1:0] bist_mismatch,

  output logic datapath_idle,
  output logic [QUADS-1:0] evt_beat_drop,
  output logic [TILES-1:0] evt_line
);

  // link buffers
  logic [QUADS*LINK_BEATS-1:0] held_valid;
  logic [QUADS*LINK_BEATS*TILES-1:0] held_bank;
  logic [QUADS*LINK_BEATS-1:0] pick;
  logic [QUADS-1:0] picked;
  logic [QUADS*LINK_BEATS-1:0] picked_entry;
  logic [SLOT_BITS-1:0] link_slot [QUADS];
  logic [QUADS-1:0] link_beat;
  logic [BEAT_BITS-1:0] link_data [QUADS];
  logic [QUADS-1:0] link_empty;

  for (genvar q = 0; q < QUADS; q++) begin : g_link
    smc_link_buffer u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .rst_sync_n(rst_sync_n),
      .scan_en(scan_en),
      .in_valid(quad_data_valid[q]),
      .in_data(quad_data_data[BEAT_BITS*q +: BEAT_BITS]),
      .in_tag(quad_data_tag[TAG_BITS*q +: TAG_BITS]),
      .held_valid(held_valid[LINK_BEATS*q +: LINK_BEATS]),
      .held_bank(held_bank[LINK_BEATS*TILES*q +: LINK_BEATS*TILES]),
      .pick(pick[LINK_BEATS*q +: LINK_BEATS]),
      .picked(picked[q]),
      .picked_entry(picked_entry[LINK_BEATS*q +: LINK_BEATS]),
      .out_slot(link_slot[q]),
      .out_beat(link_beat[q]),
      .out_data(link_data[q]),
      .credit(quad_data_credit[q]),
      .empty(link_empty[q])
    );
  end

  // pick stage
  logic [TILES-1:0] bank_blocked;
  logic [QUADS-1:0] select [TILES];

  smc_bank_sched u_sched (
    .clk(clk),
    .rst_n(rst_n),
    .held_valid(held_valid),
    .held_bank(held_bank),
    .picked_entry(picked_entry),
    .bank_blocked(bank_blocked),
    .pick(pick),
    .picked(picked),
    .bank_link(select)
  );

  // check stage and write stage, one slice per tile
  // the check stage decides the bank's access of the next cycle, so the macro's control pins
  // come from flops, and the beat reaches its data pins from the link buffer in the write stage
  logic [TILES-1:0] writing;
  logic [TILES-1:0] write_ok;
  logic [TILES-1:0] any_reserved;
  logic [TILES-1:0] return_busy;
  logic [TILES-1:0] bank_ce_q;
  logic [TILES-1:0] dropped_q;
  logic [QUADS-1:0] data_link_q [TILES];

  for (genvar b = 0; b < TILES; b++) begin : g_slice
    logic [SLOT_BITS-1:0] write_slot;
    logic write_beat;
    logic [BEAT_BITS-1:0] write_data;
    logic write_valid;
    logic [SLOT_BITS-1:0] current_index;
    logic current_written;
    logic [SLOT_BITS-1:0] following_index;
    logic following_written;
    logic read;
    logic [5:0] read_addr;
    logic [BEAT_BITS-1:0] bank_rdata;
    logic bank_we_q;
    logic [5:0] bank_addr_q;

    always_comb begin
      write_slot = '0;
      write_beat = 1'b0;
      for (int q = 0; q < QUADS; q++) begin
        write_slot = write_slot | (link_slot[q] & {SLOT_BITS{select[b][q]}});
        write_beat = write_beat | (link_beat[q] & select[b][q]);
      end
    end

    assign writing[b] = |select[b];
    assign write_valid = writing[b] & ~bist_owns_banks;

    // writes go first, and a read takes a cycle in which the check stage holds no write
    // the reserved slots bound the beats that can hold a read off, beats dropped for want of a
    // slot aside
    assign bank_blocked[b] = bist_owns_banks;

    smc_slot_table u_slots (
      .clk(clk),
      .rst_n(rst_n),
      .rsv_valid(slot_rsv_valid[b]),
      .rsv_index(slot_rsv_index[SLOT_BITS*b +: SLOT_BITS]),
      .rel_valid(slot_rel_valid[b]),
      .rel_index(slot_rel_index[SLOT_BITS*b +: SLOT_BITS]),
      .free_valid(slot_free_valid[b]),
      .free_index(slot_free_index[SLOT_BITS*b +: SLOT_BITS]),
      .write_valid(write_valid),
      .write_index(write_slot),
      .write_beat(write_beat),
      .write_ok(write_ok[b]),
      .current_index(current_index),
      .current_written(current_written),
      .following_index(following_index),
      .following_written(following_written),
      .any_reserved(any_reserved[b])
    );

    smc_return u_return (
      .clk(clk),
      .rst_n(rst_n),
      .rst_sync_n(rst_sync_n),
      .scan_en(scan_en),
      .ret_valid(slot_ret_valid[b]),
      .ret_index(slot_ret_index[SLOT_BITS*b +: SLOT_BITS]),
      .ret_ready(slot_ret_ready[b]),
      .current_index(current_index),
      .current_written(current_written),
      .following_index(following_index),
      .following_written(following_written),
      .bank_free(~writing[b] & ~bist_owns_banks),
      .read(read),
      .read_addr(read_addr),
      .bank_rdata(bank_rdata),
      .home_valid(home_ret_valid[b]),
      .home_data(home_ret_data[BEAT_BITS*b +: BEAT_BITS]),
      .home_ready(home_ret_ready[b]),
      .free_valid(slot_free_valid[b]),
      .free_index(slot_free_index[SLOT_BITS*b +: SLOT_BITS]),
      .busy(return_busy[b])
    );

    // access of the write stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce_q[b] <= 1'b0;
        dropped_q[b] <= 1'b0;
      end else begin
        bank_ce_q[b] <= (write_valid & write_ok[b]) | read;
        dropped_q[b] <= writing[b] & ~(write_valid & write_ok[b]);
      end
    end

    always_ff @(posedge clk) begin
      bank_we_q <= writing[b];
      bank_addr_q <= writing[b] ? {write_slot, write_beat} : read_addr;
      data_link_q[b] <= select[b];
    end

    always_comb begin
      write_data = '0;
      for (int q = 0; q < QUADS; q++) begin
        write_data = write_data | (link_data[q] & {BEAT_BITS{data_link_q[b][q]}});
      end
    end

    smc_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .ce(bank_ce_q[b]),
      .we(bank_we_q),
      .addr(bank_addr_q),
      .wdata(write_data),
      .rdata(bank_rdata),
      .bist_mode(bist_owns_banks),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_mismatch(bist_mismatch[b])
    );
  end

  // drops and lines
  // a drop is counted from the write stage, where the bank's link is held in a flop
  logic [QUADS-1:0] drop;
  logic [QUADS-1:0] drop_q;

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      drop[q] = 1'b0;
      for (int b = 0; b < TILES; b++) begin
        drop[q] = drop[q] | (dropped_q[b] & data_link_q[b][q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_q <= '0;
    else
      drop_q <= drop;
  end

  assign evt_beat_drop = drop_q;
  assign evt_line = slot_free_valid;

  // idle for the memory test drain
  logic idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle_q <= 1'b0;
    else
      idle_q <= (any_reserved == '0) & (&link_empty) & (quad_data_valid == '0) & (writing == '0)
                & (bank_ce_q == '0) & (return_busy == '0);
  end

  assign datapath_idle = idle_q;

  // the bist mode times only the collar's inputs into the banks
  banks_idle_while_owned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bist_owns_banks |-> (bank_ce_q == '0));

endmodule
