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

  // one held probe behind the output register
  // tile and reserved fields are constant zero and are not stored
  localparam int STORED_BITS = 72;

  logic held_valid_q;
  logic [STORED_BITS-1:0] held_q;
  logic out_valid_q;
  logic [STORED_BITS-1:0] out_q;

  wire [STORED_BITS-1:0] push_stored = {push_slot, push_generation, push_entry, push_sub_vector, push_opcode, push_address};
  wire pop = out_valid_q & qprobe_ready;
  wire out_open = ~out_valid_q | qprobe_ready;

  // a push into an empty queue goes straight to an open output register
  wire move = held_valid_q & out_open;
  wire direct = push & ~held_valid_q & out_open;
  wire hold = push & ~direct;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      held_valid_q <= hold | (held_valid_q & ~move);
      if (move | direct)
        out_valid_q <= 1'b1;
      else if (pop)
        out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold)
      held_q <= push_stored;
    // the output register may load a stale value when it empties, since valid stays low then
    if (out_open)
      out_q <= held_valid_q ? held_q : push_stored;
  end

  // the occupancy check ignores a pop in the same cycle, so it needs no path from qprobe_ready
  assign space = ~(held_valid_q & out_valid_q);
  assign empty = ~held_valid_q & ~out_valid_q;

  assign qprobe_valid = out_valid_q & rst_n;
  qprobe_t out_probe;

  always_comb begin
    {out_probe.slot, out_probe.generation, out_probe.entry, out_probe.sub_vector, out_probe.opcode, out_probe.address} = out_q;
    out_probe.tile = '0;
    out_probe.reserved = '0;
  end

  assign qprobe_data = out_probe;

endmodule
