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

  input  logic [SLOT_BITS-1:0] line_index,
  output logic line_written,

  output logic any_reserved
);

  logic [SLOTS-1:0] reserved_q;
  logic [SLOTS-1:0] beat0_q;
  logic [SLOTS-1:0] beat1_q;

  // lookups
  assign write_ok = reserved_q[write_index] & ~(write_beat ? beat1_q[write_index] : beat0_q[write_index]);
  assign line_written = beat0_q[line_index] & beat1_q[line_index];
  assign any_reserved = |reserved_q;

  // a reservation starts a clean slot and wins over everything else in its cycle
  // a release or free clears the slot, even against a beat written in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
      beat0_q <= '0;
      beat1_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (rsv_valid && (rsv_index == SLOT_BITS'(s))) begin
          reserved_q[s] <= 1'b1;
          beat0_q[s] <= 1'b0;
          beat1_q[s] <= 1'b0;
        end else if ((rel_valid && (rel_index == SLOT_BITS'(s))) || (free_valid && (free_index == SLOT_BITS'(s)))) begin
          reserved_q[s] <= 1'b0;
          beat0_q[s] <= 1'b0;
          beat1_q[s] <= 1'b0;
        end else if (write_valid && write_ok && (write_index == SLOT_BITS'(s))) begin
          if (write_beat)
            beat1_q[s] <= 1'b1;
          else
            beat0_q[s] <= 1'b1;
        end
      end
    end
  end

endmodule
