module smc_slot_table
  import smc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic rsv_valid,
  input  logic [SLOT_BITS-1:0] rsv_index,
  input  logic rel_valid,
  input  logic [SLOT_BITS-1:0] rel_index,
  input  logic free_valid,
  input  logic [SLOT_BITS-1:0] free_index,

  input  logic write_valid,
  input  logic [SLOT_BITS-1:0] write_index,
  input  logic write_beat,
  output logic write_ok,

  input  logic [SLOT_BITS-1:0] current_index,
  output logic current_written,
  input  logic [SLOT_BITS-1:0] following_index,
  output logic following_written,

  output logic any_reserved
);

  logic [SLOTS-1:0] reserved_q;
  logic [SLOTS-1:0] beat0_q;
  logic [SLOTS-1:0] beat1_q;

  // the tile's commands are registered on arrival with nothing in front, so the wire from the
  // tile row has a whole cycle, and reservations and releases keep their order in the one stage
  logic rsv_valid_q;
  logic [SLOT_BITS-1:0] rsv_index_q;
  logic rel_valid_q;
  logic [SLOT_BITS-1:0] rel_index_q;

  always_ff @(posedge clk) begin
    rsv_valid_q <= rsv_valid;
    rsv_index_q <= rsv_index;
    rel_valid_q <= rel_valid;
    rel_index_q <= rel_index;
  end

  // lookups
  // a reservation still in its register counts for the drain
  assign write_ok = reserved_q[write_index] & ~(write_beat ? beat1_q[write_index] : beat0_q[write_index]);
  assign any_reserved = (reserved_q != '0) | rsv_valid_q;

  // a reservation starts a clean slot and wins over everything else in its cycle
  // a release or free clears the slot, even against a beat written in the same cycle
  logic [SLOTS-1:0] reserved_next;
  logic [SLOTS-1:0] beat0_next;
  logic [SLOTS-1:0] beat1_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      reserved_next[s] = reserved_q[s];
      beat0_next[s] = beat0_q[s];
      beat1_next[s] = beat1_q[s];
      if (rsv_valid_q && (rsv_index_q == SLOT_BITS'(s))) begin
        reserved_next[s] = 1'b1;
        beat0_next[s] = 1'b0;
        beat1_next[s] = 1'b0;
      end else if ((rel_valid_q && (rel_index_q == SLOT_BITS'(s))) || (free_valid && (free_index == SLOT_BITS'(s)))) begin
        reserved_next[s] = 1'b0;
        beat0_next[s] = 1'b0;
        beat1_next[s] = 1'b0;
      end else if (write_valid && write_ok && (write_index == SLOT_BITS'(s))) begin
        if (write_beat)
          beat1_next[s] = 1'b1;
        else
          beat0_next[s] = 1'b1;
      end
    end
  end

  // the line checks include this cycle's write, so that the return unit can register them
  // they leave out this cycle's clears, because a slot in the return order is not cleared until
  // its line has been returned
  logic current_write;
  logic following_write;

  assign current_write = write_valid & (write_index == current_index);
  assign current_written = (beat0_q[current_index] | (current_write & ~write_beat))
                           & (beat1_q[current_index] | (current_write & write_beat));
  assign following_write = write_valid & (write_index == following_index);
  assign following_written = (beat0_q[following_index] | (following_write & ~write_beat))
                             & (beat1_q[following_index] | (following_write & write_beat));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
      beat0_q <= '0;
      beat1_q <= '0;
    end else begin
      reserved_q <= reserved_next;
      beat0_q <= beat0_next;
      beat1_q <= beat1_next;
    end
  end

endmodule
