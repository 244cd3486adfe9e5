module smc_probe_input
  import smc_pkg::*;
#(
  parameter int DEPTH = smc_pkg::PROBE_BUFFER
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic probe_valid,
  output logic probe_ready,
  input  logic [PROBE_BITS-1:0] probe_data,
  input  logic probe_hold,

  input  logic [QUADS-1:0] queue_space,
  input  logic [QUADS-1:0] queue_empty,
  input  logic slot_ready,
  input  logic slot_spare,

  input  logic fire,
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

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [5:0] requester;
    logic [3:0] opcode;
    logic [11:0] txn_id;
    logic [39:0] address;
    logic [63:0] sharers;
  } record_t;

  logic ready_q;
  logic evt_probe_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [DEPTH-1:0] valid_q;
  logic [QUADS-1:0] record_expected [DEPTH];
  logic record_needs_slot [DEPTH];
  record_t record_fields [DEPTH];

  // age matrix, one bit for each pair of records, set when the lower index was taken first
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  logic [PAIRS-1:0] older_q;

  function automatic int pair(input int first, input int second);
    return first * DEPTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [DEPTH-1:0] older [DEPTH];

  always_comb begin
    for (int first = 0; first < DEPTH; first++)
      for (int second = 0; second < DEPTH; second++)
        if (first < second)
          older[first][second] = older_q[pair(first, second)];
        else if (first > second)
          older[first][second] = ~older_q[pair(second, first)];
        else
          older[first][second] = 1'b0;
  end

  // arrival into the lowest free record
  // the registered ready promises a free record for any probe that arrives while it is high
  wire arrive = probe_valid & ready_q;
  // the top bit of the prefix would only say that some record is free
  // verilator lint_off UNUSEDSIGNAL
  logic [DEPTH-1:0] free_prefix;
  // verilator lint_on UNUSEDSIGNAL
  logic [DEPTH-1:0] write_select;

  smc_prefix_or #(
    .WIDTH(DEPTH)
  ) u_free_prefix (
    .value(~valid_q),
    .prefix(free_prefix)
  );

  assign write_select = ~valid_q & ~{free_prefix[DEPTH-2:0], 1'b0} & {DEPTH{arrive}};

  // selection into the input register
  // The input register is loaded only when it is empty or allocates at this edge, so the
  // room that a record needs is judged as it will be after that allocation: a quadrant
  // that the held probe pushes to must be empty now, and a slot needs a spare one.
  logic in_valid_q;
  logic [QUADS-1:0] in_expected_q;
  logic in_needs_slot_q;

  wire in_open = ~in_valid_q | fire;
  wire [QUADS-1:0] held_quads = in_valid_q ? in_expected_q : '0;
  wire [QUADS-1:0] room = (held_quads & queue_empty) | (~held_quads & queue_space);
  wire slot_room = (in_valid_q & in_needs_slot_q) ? slot_spare : (slot_ready | slot_spare);

  // An older record that probes any of the same quadrants holds a record back, so each
  // quadrant sees a slice's probes in the order they were taken.
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] pick;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      blocked[index] = 1'b0;
      for (int other = 0; other < DEPTH; other++)
        if (other != index)
          blocked[index] = blocked[index]
                         | (valid_q[other] & older[other][index] & |(record_expected[other] & record_expected[index]));
      eligible[index] = valid_q[index] & ~blocked[index] & ~|(record_expected[index] & ~room)
                      & (slot_room | ~record_needs_slot[index]);
    end
  end

  // oldest eligible record
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      pick[index] = eligible[index];
      for (int other = 0; other < DEPTH; other++)
        if (other != index)
          pick[index] = pick[index] & ~(eligible[other] & older[other][index]);
    end
  end

  wire take = in_open & |eligible;

  // one-hot read of the picked record
  record_t picked;
  logic [QUADS-1:0] picked_expected;
  logic picked_needs_slot;

  always_comb begin
    picked = '0;
    picked_expected = '0;
    picked_needs_slot = 1'b0;
    for (int index = 0; index < DEPTH; index++)
      if (pick[index]) begin
        picked = picked | record_fields[index];
        picked_expected = picked_expected | record_expected[index];
        picked_needs_slot = picked_needs_slot | record_needs_slot[index];
      end
  end

  // input register
  logic in_clk;
  record_t in_fields_q;

  smc_clock_gate u_in_gate (
    .clk(core_clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_fields_q <= picked;
    in_expected_q <= picked_expected;
    in_needs_slot_q <= picked_needs_slot;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      in_valid_q <= 1'b0;
    else if (in_open)
      in_valid_q <= |eligible;
  end

  assign in_valid = in_valid_q;
  assign in_sharers = in_fields_q.sharers;
  assign in_address = in_fields_q.address;
  assign in_txn_id = in_fields_q.txn_id;
  assign in_opcode = in_fields_q.opcode;
  assign in_requester = in_fields_q.requester;
  assign in_expected = in_expected_q;
  assign in_needs_slot = in_needs_slot_q;

  // occupancy and registered ready
  wire [DEPTH-1:0] leave = pick & {DEPTH{take}};
  wire [COUNT_BITS-1:0] count_d = count_q + COUNT_BITS'(arrive) - COUNT_BITS'(take);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      count_q <= '0;
      valid_q <= '0;
      evt_probe_q <= 1'b0;
    end else begin
      ready_q <= (count_d != COUNT_BITS'(DEPTH)) & ~probe_hold;
      count_q <= count_d;
      valid_q <= (valid_q & ~leave) | write_select;
      evt_probe_q <= arrive;
    end
  end

  // a new record is younger than every other
  always_ff @(posedge core_clk) begin
    for (int first = 0; first < DEPTH; first++)
      for (int second = first + 1; second < DEPTH; second++)
        if (write_select[second])
          older_q[pair(first, second)] <= 1'b1;
        else if (write_select[first])
          older_q[pair(first, second)] <= 1'b0;
  end

  // records
  // the reserved bits are not kept
  // verilator lint_off UNUSEDSIGNAL
  probe_t arriving;
  // verilator lint_on UNUSEDSIGNAL

  assign arriving = probe_data;

  for (genvar index = 0; index < DEPTH; index++) begin : g_record
    logic record_clk;
    record_t fields_q;
    logic [QUADS-1:0] expected_q;
    logic needs_slot_q;

    smc_clock_gate u_record_gate (
      .clk(core_clk),
      .enable(write_select[index]),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      fields_q <= {arriving.requester, arriving.opcode, arriving.txn_id, arriving.address, arriving.sharers};
      needs_slot_q <= reserves_slot(arriving.opcode);
      for (int quad = 0; quad < QUADS; quad++)
        expected_q[quad] <= |arriving.sharers[16*quad +: 16];
    end

    assign record_fields[index] = fields_q;
    assign record_expected[index] = expected_q;
    assign record_needs_slot[index] = needs_slot_q;
  end

  assign probe_ready = ready_q & rst_n;
  assign empty = ~|valid_q & ~in_valid_q;
  assign evt_probe = evt_probe_q;

endmodule
