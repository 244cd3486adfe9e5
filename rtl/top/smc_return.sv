module smc_return
  import smc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic ret_valid,
  input  logic [SLOT_BITS-1:0] ret_index,
  output logic ret_ready,

  output logic [SLOT_BITS-1:0] current_index,
  input  logic current_written,
  output logic [SLOT_BITS-1:0] following_index,
  input  logic following_written,
  output logic line_waiting,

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

  // line under way and the one taken behind it
  logic current_valid_q;
  logic [SLOT_BITS-1:0] current_index_q;
  logic waiting_q;
  logic current_beat_q;
  logic next_valid_q;
  logic [SLOT_BITS-1:0] next_index_q;

  // return stages: the macro's read port holds a beat until the return register has room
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
  logic port_room;
  logic move;
  logic finishing;
  logic current_open;
  logic take;

  // a line is waiting once both of its beats are written
  // this is kept in a flop so that the pick stage can use it early in the cycle, and both
  // candidates for the next line are looked up before the late choice between them
  logic following_valid;
  logic waiting_next;

  assign current_index = current_index_q;
  assign following_valid = next_valid_q | take;
  assign following_index = next_valid_q ? next_index_q : ret_index;
  assign waiting_next = current_open ? (following_valid & following_written) : (current_valid_q & current_written);
  assign line_waiting = waiting_q;

  // a read is issued only when the port's beat moves on at the same edge, or the port is empty
  assign return_room = ~return_valid_q | home_ready;
  assign port_room = ~port_valid_q | return_room;
  assign read = line_waiting & bank_free & port_room;
  assign read_addr = {current_index_q, current_beat_q};
  assign move = port_valid_q & return_room;

  assign finishing = read & current_beat_q;
  assign current_open = ~current_valid_q | finishing;
  assign ret_ready = ~next_valid_q & rst_n;
  assign take = ret_valid & ret_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
      current_beat_q <= 1'b0;
      waiting_q <= 1'b0;
      next_valid_q <= 1'b0;
      port_valid_q <= 1'b0;
      return_valid_q <= 1'b0;
      free_valid_q <= 1'b0;
    end else begin
      if (current_open)
        current_valid_q <= following_valid;
      waiting_q <= waiting_next;
      if (current_open) begin
        current_beat_q <= 1'b0;
      end else if (read) begin
        current_beat_q <= 1'b1;
      end
      if (current_open)
        next_valid_q <= 1'b0;
      else if (take)
        next_valid_q <= 1'b1;
      port_valid_q <= read | (port_valid_q & ~return_room);
      return_valid_q <= move | (return_valid_q & ~home_ready);
      free_valid_q <= return_valid_q & home_ready & return_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (current_open)
      current_index_q <= following_index;
    if (take && !current_open)
      next_index_q <= ret_index;
    if (read) begin
      port_last_q <= current_beat_q;
      port_slot_q <= current_index_q;
    end
    if (move) begin
      return_last_q <= port_last_q;
      return_slot_q <= port_slot_q;
    end
    free_index_q <= return_slot_q;
  end

  logic return_clk;

  smc_clock_gate u_return_gate (
    .clk(clk),
    .enable(move),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data_q <= bank_rdata;
  end

  assign home_valid = return_valid_q & rst_n;
  assign home_data = return_data_q;
  assign free_valid = free_valid_q;
  assign free_index = free_index_q;
  assign busy = current_valid_q | next_valid_q | port_valid_q | return_valid_q | free_valid_q;

endmodule
