module smc_return
  import smc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_sync_n,
  input  logic scan_en,

  input  logic ret_valid,
  input  logic [SLOT_BITS-1:0] ret_index,
  output logic ret_ready,

  output logic [SLOT_BITS-1:0] current_index,
  input  logic current_written,
  output logic [SLOT_BITS-1:0] following_index,
  input  logic following_written,

  input  logic bank_free,
  output logic read,
  output logic [5:0] read_addr,
  input  logic [BEAT_BITS-1:0] bank_rdata,

  output logic home_valid,
  output logic [BEAT_BITS-1:0] home_data,
  input  logic home_ready,

  output logic free_valid,
  output logic [SLOT_BITS-1:0] free_index,
  output logic busy
);

  // return order from the tile
  // the head and the ready back to the tile both come from flops, so no logic sits on the wire
  // across the die, and a transfer is seen one cycle late
  // ready counts a transfer as made whenever it was high, so two places cover all in flight
  logic ret_valid_q;
  logic [SLOT_BITS-1:0] ret_index_q;
  logic ret_ready_q;
  logic ret_offered_q;
  logic arrival;

  always_ff @(posedge clk) begin
    ret_valid_q <= ret_valid;
    ret_index_q <= ret_index;
  end

  assign arrival = ret_valid_q & ret_offered_q;

  logic [1:0] queue_valid_q;
  logic [SLOT_BITS-1:0] queue_index_q [2];
  logic [1:0] queue_valid_next;
  logic [SLOT_BITS-1:0] queue_index_next [2];
  logic take;

  always_comb begin
    queue_valid_next = queue_valid_q;
    queue_index_next = queue_index_q;
    if (take) begin
      queue_valid_next[0] = queue_valid_q[1];
      queue_index_next[0] = queue_index_q[1];
      queue_valid_next[1] = 1'b0;
    end
    if (arrival && !queue_valid_next[0]) begin
      queue_valid_next[0] = 1'b1;
      queue_index_next[0] = ret_index_q;
    end else if (arrival) begin
      queue_valid_next[1] = 1'b1;
      queue_index_next[1] = ret_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
      ret_ready_q <= 1'b0;
      ret_offered_q <= 1'b0;
    end else begin
      queue_valid_q <= queue_valid_next;
      ret_ready_q <= ~queue_valid_next[1] & ~(queue_valid_next[0] & ret_ready_q);
      ret_offered_q <= ret_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    queue_index_q <= queue_index_next;
  end

  assign ret_ready = ret_ready_q;

  // line under way
  logic current_valid_q;
  logic [SLOT_BITS-1:0] current_index_q;
  logic waiting_q;
  logic current_beat_q;

  // return stages: read in the macro, beat on the read port, return register
  logic issued_valid_q;
  logic issued_last_q;
  logic [SLOT_BITS-1:0] issued_slot_q;
  logic port_valid_q;
  logic port_last_q;
  logic [SLOT_BITS-1:0] port_slot_q;
  logic return_valid_q;
  logic return_last_q;
  logic [SLOT_BITS-1:0] return_slot_q;
  logic [BEAT_BITS-1:0] return_data_q;
  logic free_valid_q;
  logic [SLOT_BITS-1:0] free_index_q;

  logic return_room;
  logic move;
  logic port_valid_next;
  logic return_valid_next;
  logic read_if_ready;
  logic read_if_held;
  logic open_if_ready;
  logic open_if_held;
  logic current_open;

  // a line is waiting once both of its beats are written
  // this is kept in a flop, and both candidates for the next line are looked up before the late
  // choice between them
  logic waiting_next;

  assign current_index = current_index_q;
  assign following_index = queue_index_q[0];
  assign waiting_next = current_open ? (queue_valid_q[0] & following_written) : (current_valid_q & current_written);

  assign return_room = ~return_valid_q | home_ready;
  assign move = port_valid_q & return_room;
  assign port_valid_next = issued_valid_q | (port_valid_q & ~return_room);
  assign return_valid_next = move | (return_valid_q & ~home_ready);

  // a read issued now overwrites the read port at the end of the next cycle, so it is issued
  // only if the port or the return register will then be empty and no beat is lost
  // the home's ready comes late, so the read and the next line's start are worked out for both
  // of its values and chosen at the end
  assign read_if_ready = waiting_q & bank_free & ~(issued_valid_q & port_valid_q);
  assign read_if_held = waiting_q & bank_free
                        & ~((issued_valid_q | (port_valid_q & return_valid_q)) & (port_valid_q | return_valid_q));
  assign open_if_ready = ~current_valid_q | (read_if_ready & current_beat_q);
  assign open_if_held = ~current_valid_q | (read_if_held & current_beat_q);
  assign read = home_ready ? read_if_ready : read_if_held;
  assign current_open = home_ready ? open_if_ready : open_if_held;
  assign read_addr = {current_index_q, current_beat_q};
  assign take = current_open & queue_valid_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
      current_beat_q <= 1'b0;
      waiting_q <= 1'b0;
      issued_valid_q <= 1'b0;
      port_valid_q <= 1'b0;
      return_valid_q <= 1'b0;
      free_valid_q <= 1'b0;
    end else begin
      if (current_open)
        current_valid_q <= queue_valid_q[0];
      waiting_q <= waiting_next;
      if (current_open) begin
        current_beat_q <= 1'b0;
      end else if (read) begin
        current_beat_q <= 1'b1;
      end
      issued_valid_q <= read;
      port_valid_q <= port_valid_next;
      return_valid_q <= return_valid_next & rst_sync_n;
      free_valid_q <= return_valid_q & home_ready & return_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (current_open)
      current_index_q <= queue_index_q[0];
    if (read) begin
      issued_last_q <= current_beat_q;
      issued_slot_q <= current_index_q;
    end
    if (issued_valid_q) begin
      port_last_q <= issued_last_q;
      port_slot_q <= issued_slot_q;
    end
    if (move) begin
      return_last_q <= port_last_q;
      return_slot_q <= port_slot_q;
    end
    free_index_q <= return_slot_q;
  end

  // The gate opens for every cycle with a word on the read port, an enable from a register, and
  // the home's ready only selects between the new word and the held one at the registers' inputs.
  // The gate's clock runs ahead of its registers by the gated branch, so an enable that depended on
  // the input port would have that much less of the cycle than the registers' own inputs.
  logic return_clk;

  smc_clock_gate u_return_gate (
    .clk(clk),
    .enable(port_valid_q),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (move)
      return_data_q <= bank_rdata;
  end

  // the return register's valid takes the synchronizer's output and drives the port without a
  // gate
  assign home_valid = return_valid_q;
  assign home_data = return_data_q;
  assign free_valid = free_valid_q;
  assign free_index = free_index_q;
  assign busy = arrival | (queue_valid_q != '0) | current_valid_q | issued_valid_q | port_valid_q
                | return_valid_q | free_valid_q;

  port_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(issued_valid_q && port_valid_q && !return_room));
  queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(arrival && queue_valid_q[1] && !take));

endmodule
