module smc_probe_input
  import smc_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,

  input  logic probe_valid,
  output logic probe_ready,
  input  logic [PROBE_BITS-1:0] probe_data,
  input  logic probe_hold,

  input  logic take,
  output logic in_valid,
  output logic [63:0] in_sharers,
  output logic [39:0] in_address,
  output logic [11:0] in_txn_id,
  output logic [3:0] in_opcode,
  output logic [5:0] in_requester,
  output logic [QUADS-1:0] in_expected,
  output logic in_needs_slot,

  output logic empty,
  output logic evt_probe
);

  logic ready_q;
  logic [1:0] skid_count_q;
  logic skid_write_q;
  logic skid_read_q;
  logic [PROBE_BITS-1:0] skid_q [2];
  logic in_valid_q;
  logic evt_probe_q;

  // a probe goes straight into the input register when the skid buffer is empty and the register
  // is free or taken at this edge, and waits in the skid buffer otherwise
  // the reset term of probe_ready is left out here because every register below is reset at that edge
  wire arrive = probe_valid & ready_q;
  wire skid_any = skid_count_q != 2'd0;
  wire in_open = ~in_valid_q | take;
  wire in_load = in_open & (skid_any | arrive);
  wire skid_pop = in_open & skid_any;
  wire skid_push = arrive & ~(in_open & ~skid_any);

  logic [1:0] skid_count_d;

  always_comb begin
    skid_count_d = skid_count_q;
    if (skid_push & ~skid_pop)
      skid_count_d = skid_count_q + 2'd1;
    else if (~skid_push & skid_pop)
      skid_count_d = skid_count_q - 2'd1;
  end

  // skid buffer and registered ready
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      skid_count_q <= 2'd0;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      evt_probe_q <= 1'b0;
    end else begin
      ready_q <= (skid_count_d != 2'd2) & ~probe_hold;
      skid_count_q <= skid_count_d;
      skid_write_q <= skid_write_q ^ skid_push;
      skid_read_q <= skid_read_q ^ skid_pop;
      evt_probe_q <= arrive;
    end
  end

  always_ff @(posedge core_clk) begin
    if (skid_push)
      skid_q[skid_write_q] <= probe_data;
  end

  assign probe_ready = ready_q & rst_n;
  assign evt_probe = evt_probe_q;

  // input register
  // the reserved bits are not kept
  // verilator lint_off UNUSEDSIGNAL
  probe_t in_next;
  // verilator lint_on UNUSEDSIGNAL

  assign in_next = skid_any ? skid_q[skid_read_q] : probe_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      in_valid_q <= 1'b0;
    else if (in_open)
      in_valid_q <= skid_any | arrive;
  end

  always_ff @(posedge core_clk) begin
    if (in_load) begin
      in_sharers <= in_next.sharers;
      in_address <= in_next.address;
      in_txn_id <= in_next.txn_id;
      in_opcode <= in_next.opcode;
      in_requester <= in_next.requester;
      in_needs_slot <= reserves_slot(in_next.opcode);
      for (int quad = 0; quad < QUADS; quad++)
        in_expected[quad] <= |in_next.sharers[16*quad +: 16];
    end
  end

  assign in_valid = in_valid_q;
  assign empty = ~skid_any & ~in_valid_q;

endmodule
