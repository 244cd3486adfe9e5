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

  // a slot is queued at most once, so the head register and 31 held entries cover all 32 slots
  localparam int HELD = SLOTS - 1;

  logic [SLOT_BITS-1:0] held_q [HELD];
  logic [SLOT_BITS-1:0] write_q;
  logic [SLOT_BITS-1:0] read_q;
  logic [SLOT_BITS-1:0] held_count_q;
  logic head_valid_q;
  logic [SLOT_BITS-1:0] head_q;

  wire pop = head_valid_q & slot_ret_ready;
  wire held_any = held_count_q != '0;
  wire head_open = ~head_valid_q | pop;
  wire push_to_head = push & ~held_any & head_open;
  wire push_to_held = push & ~push_to_head;
  wire move = held_any & head_open;

  function automatic logic [SLOT_BITS-1:0] next_index(input logic [SLOT_BITS-1:0] index);
    return (index == SLOT_BITS'(HELD - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      held_count_q <= '0;
      head_valid_q <= 1'b0;
    end else begin
      if (push_to_held)
        write_q <= next_index(write_q);
      if (move)
        read_q <= next_index(read_q);
      if (push_to_held & ~move)
        held_count_q <= held_count_q + 1'b1;
      else if (~push_to_held & move)
        held_count_q <= held_count_q - 1'b1;
      if (move | push_to_head)
        head_valid_q <= 1'b1;
      else if (pop)
        head_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push_to_held)
      held_q[write_q] <= push_index;
    if (move)
      head_q <= held_q[read_q];
    else if (push_to_head)
      head_q <= push_index;
  end

  assign empty = ~head_valid_q & ~held_any;
  assign slot_ret_valid = head_valid_q & rst_n;
  assign slot_ret_index = head_q;

endmodule
