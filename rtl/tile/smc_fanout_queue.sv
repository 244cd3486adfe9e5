module smc_fanout_queue
  import smc_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,

  input  logic push,
  input  logic [39:0] push_address,
  input  logic [3:0] push_opcode,
  input  logic [15:0] push_sub_vector,
  input  logic [ENTRY_BITS-1:0] push_entry,
  input  logic push_generation,
  input  logic [SLOT_BITS-1:0] push_slot,
  output logic space,
  output logic empty,

  output logic qprobe_valid,
  input  logic qprobe_ready,
  output logic [QPROBE_BITS-1:0] qprobe_data
);

  // three held probes behind the output register make the queue four deep
  // tile and reserved fields are constant zero and are not stored
  localparam int HELD = 3;
  localparam int STORED_BITS = 72;

  logic [STORED_BITS-1:0] held_q [HELD];
  logic [1:0] write_q;
  logic [1:0] read_q;
  logic [1:0] held_count_q;
  logic out_valid_q;
  logic [STORED_BITS-1:0] out_q;

  wire [STORED_BITS-1:0] push_stored = {push_slot, push_generation, push_entry, push_sub_vector, push_opcode, push_address};
  wire pop = out_valid_q & qprobe_ready;
  wire out_open = ~out_valid_q | qprobe_ready;
  wire move = (held_count_q != 2'd0) & out_open;

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'(HELD - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_q <= 2'd0;
      read_q <= 2'd0;
      held_count_q <= 2'd0;
      out_valid_q <= 1'b0;
    end else begin
      if (push)
        write_q <= next_index(write_q);
      if (move)
        read_q <= next_index(read_q);
      if (push & ~move)
        held_count_q <= held_count_q + 2'd1;
      else if (~push & move)
        held_count_q <= held_count_q - 2'd1;
      if (move)
        out_valid_q <= 1'b1;
      else if (pop)
        out_valid_q <= 1'b0;
    end
  end

  logic [STORED_BITS-1:0] held_head;

  always_comb begin
    case (read_q)
      2'd1: held_head = held_q[1];
      2'd2: held_head = held_q[2];
      default: held_head = held_q[0];
    endcase
  end

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < HELD; index++)
      if (push && write_q == 2'(index))
        held_q[index] <= push_stored;
    // the output register may load a stale held entry when it empties, since valid stays low then
    if (out_open)
      out_q <= held_head;
  end

  // the occupancy check ignores a pop in the same cycle, so it needs no path from qprobe_ready
  assign space = ~((held_count_q == 2'd3) & out_valid_q);
  assign empty = (held_count_q == 2'd0) & ~out_valid_q;

  assign qprobe_valid = out_valid_q & rst_n;
  qprobe_t out_probe;

  always_comb begin
    {out_probe.slot, out_probe.generation, out_probe.entry, out_probe.sub_vector, out_probe.opcode, out_probe.address} = out_q;
    out_probe.tile = '0;
    out_probe.reserved = '0;
  end

  assign qprobe_data = out_probe;

endmodule
