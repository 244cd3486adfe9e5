module smc_return_queue
  import smc_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,

  input  logic push,
  input  logic [SLOT_BITS-1:0] push_index,
  output logic empty,

  output logic slot_ret_valid,
  output logic [SLOT_BITS-1:0] slot_ret_index,
  input  logic slot_ret_ready
);

  // a slot is queued at most once, so 32 entries never overflow
  logic [SLOT_BITS-1:0] held_q [SLOTS];
  logic [SLOT_BITS-1:0] write_q;
  logic [SLOT_BITS-1:0] read_q;
  logic [SLOT_BITS:0] count_q;
  logic valid_q;
  logic [SLOT_BITS-1:0] head_q;

  wire pop = valid_q & slot_ret_ready;

  logic [SLOT_BITS:0] count_d;

  always_comb begin
    count_d = count_q;
    if (push & ~pop)
      count_d = count_q + 1'b1;
    else if (~push & pop)
      count_d = count_q - 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      valid_q <= 1'b0;
    end else begin
      if (push)
        write_q <= write_q + 1'b1;
      if (pop)
        read_q <= read_q + 1'b1;
      count_q <= count_d;
      valid_q <= count_d != '0;
    end
  end

  // the head is kept in its own register so that the output leaves a flop
  // a push into a queue that is empty, or about to be, goes straight to the head
  wire head_bypass = push & ((count_q == '0) | ((count_q == 1) & pop));
  wire [SLOT_BITS-1:0] head_next = held_q[read_q + 1'b1];

  always_ff @(posedge core_clk) begin
    if (push)
      held_q[write_q] <= push_index;
    if (head_bypass)
      head_q <= push_index;
    else if (pop)
      head_q <= head_next;
  end

  assign empty = ~valid_q;
  assign slot_ret_valid = valid_q & rst_n;
  assign slot_ret_index = head_q;

endmodule
