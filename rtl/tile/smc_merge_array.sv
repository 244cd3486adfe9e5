module smc_merge_array
  import smc_pkg::*;
#(
  parameter int MERGE_ENTRIES = 56
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [MERGE_ENTRIES-1:0] alloc_entry,
  input  logic [11:0] alloc_txn_id,
  input  logic [3:0] alloc_opcode,
  input  logic [5:0] alloc_requester,
  input  logic [QUADS-1:0] alloc_expected,
  input  logic alloc_has_slot,
  input  logic [SLOT_BITS-1:0] alloc_slot,

  input  logic [QUADS-1:0] presp_valid,
  input  logic [QUADS*PRESP_BITS-1:0] presp_data,

  input  logic [MERGE_ENTRIES-1:0] pick,
  input  logic [MERGE_ENTRIES-1:0] read_select,

  output logic [MERGE_ENTRIES-1:0] entry_in_use,
  output logic [MERGE_ENTRIES-1:0] entry_generation,
  output logic [MERGE_ENTRIES-1:0] entry_done,
  output logic [QUADS-1:0] resp_drop,

  output logic [11:0] read_txn_id,
  output logic [3:0] read_opcode,
  output logic [5:0] read_requester,
  output logic read_has_slot,
  output logic [SLOT_BITS-1:0] read_slot,
  output logic [QUADS-1:0] read_received,
  output logic [QUADS*16-1:0] read_sub_vector,
  output logic [QUADS-1:0] read_data,
  output logic [QUADS-1:0] read_error
);

  localparam int N = MERGE_ENTRIES;

  // response register
  // the tile field and the reserved bits are not kept, because the router has already used the tile
  logic [QUADS-1:0] response_valid_q;
  logic [ENTRY_BITS-1:0] response_entry_q [QUADS];
  logic [QUADS-1:0] response_generation_q;
  logic [15:0] response_sub_vector_q [QUADS];
  logic [QUADS-1:0] response_data_q;
  logic [QUADS-1:0] response_error_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      response_valid_q <= '0;
    else
      response_valid_q <= presp_valid;
  end

  always_ff @(posedge core_clk) begin
    for (int quad = 0; quad < QUADS; quad++) begin
      response_entry_q[quad] <= presp_data[PRESP_BITS*quad + 3 +: ENTRY_BITS];
      response_generation_q[quad] <= presp_data[PRESP_BITS*quad + 9];
      response_sub_vector_q[quad] <= presp_data[PRESP_BITS*quad + 10 +: 16];
      response_data_q[quad] <= presp_data[PRESP_BITS*quad + 26];
      response_error_q[quad] <= presp_data[PRESP_BITS*quad + 27];
    end
  end

  // entry state
  logic [N-1:0] in_use_q;
  logic [N-1:0] generation_q;
  logic [QUADS-1:0] received_q [N];

  logic [11:0] entry_txn_id [N];
  logic [3:0] entry_opcode [N];
  logic [5:0] entry_requester [N];
  logic [QUADS-1:0] entry_expected [N];
  logic entry_has_slot [N];
  logic [SLOT_BITS-1:0] entry_slot [N];

  logic [15:0] column_sub_vector [N][QUADS];
  logic column_data [N][QUADS];
  logic column_error [N][QUADS];

  // write enables and completion compare
  // a response is written only into a live entry of its generation that expects it and has not heard from it
  logic [QUADS-1:0] accept [N];
  logic [QUADS-1:0] heard;

  always_comb begin
    heard = '0;
    for (int entry = 0; entry < N; entry++) begin
      for (int quad = 0; quad < QUADS; quad++) begin
        accept[entry][quad] = response_valid_q[quad]
                            & (response_entry_q[quad] == ENTRY_BITS'(entry))
                            & in_use_q[entry]
                            & (response_generation_q[quad] == generation_q[entry])
                            & entry_expected[entry][quad]
                            & ~received_q[entry][quad];
      end
      heard = heard | accept[entry];
      entry_done[entry] = in_use_q[entry] & ((received_q[entry] | accept[entry]) == entry_expected[entry]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      resp_drop <= '0;
    else
      resp_drop <= response_valid_q & ~heard;
  end

  // in use, generation and received bits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_use_q <= '0;
      generation_q <= '0;
    end else begin
      in_use_q <= (in_use_q & ~pick) | alloc_entry;
      generation_q <= generation_q ^ alloc_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < N; entry++) begin
      if (alloc_entry[entry])
        received_q[entry] <= '0;
      else
        received_q[entry] <= received_q[entry] | accept[entry];
    end
  end

  assign entry_in_use = in_use_q;
  assign entry_generation = generation_q;

  // common fields and quadrant columns, each behind its own clock gate
  for (genvar entry = 0; entry < N; entry++) begin : g_entry
    logic entry_clk;
    logic [11:0] txn_id_q;
    logic [3:0] opcode_q;
    logic [5:0] requester_q;
    logic [QUADS-1:0] expected_q;
    logic has_slot_q;
    logic [SLOT_BITS-1:0] slot_q;

    smc_clock_gate u_entry_gate (
      .clk(core_clk),
      .enable(alloc_entry[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      txn_id_q <= alloc_txn_id;
      opcode_q <= alloc_opcode;
      requester_q <= alloc_requester;
      expected_q <= alloc_expected;
      has_slot_q <= alloc_has_slot;
      slot_q <= alloc_slot;
    end

    assign entry_txn_id[entry] = txn_id_q;
    assign entry_opcode[entry] = opcode_q;
    assign entry_requester[entry] = requester_q;
    assign entry_expected[entry] = expected_q;
    assign entry_has_slot[entry] = has_slot_q;
    assign entry_slot[entry] = slot_q;

    for (genvar quad = 0; quad < QUADS; quad++) begin : g_column
      logic column_clk;
      logic [15:0] sub_vector_q;
      logic data_q;
      logic error_q;

      smc_clock_gate u_column_gate (
        .clk(core_clk),
        .enable(accept[entry][quad]),
        .test_enable(scan_en),
        .gated_clk(column_clk)
      );

      always_ff @(posedge column_clk) begin
        sub_vector_q <= response_sub_vector_q[quad];
        data_q <= response_data_q[quad];
        error_q <= response_error_q[quad];
      end

      assign column_sub_vector[entry][quad] = sub_vector_q;
      assign column_data[entry][quad] = data_q;
      assign column_error[entry][quad] = error_q;
    end
  end

  // one-hot read of the picked entry
  // columns that never answered are masked later by the received bits
  always_comb begin
    read_txn_id = '0;
    read_opcode = '0;
    read_requester = '0;
    read_has_slot = 1'b0;
    read_slot = '0;
    read_received = '0;
    read_sub_vector = '0;
    read_data = '0;
    read_error = '0;
    for (int entry = 0; entry < N; entry++) begin
      read_txn_id = read_txn_id | (entry_txn_id[entry] & {12{read_select[entry]}});
      read_opcode = read_opcode | (entry_opcode[entry] & {4{read_select[entry]}});
      read_requester = read_requester | (entry_requester[entry] & {6{read_select[entry]}});
      read_has_slot = read_has_slot | (entry_has_slot[entry] & read_select[entry]);
      read_slot = read_slot | (entry_slot[entry] & {SLOT_BITS{read_select[entry]}});
      read_received = read_received | (received_q[entry] & {QUADS{read_select[entry]}});
      for (int quad = 0; quad < QUADS; quad++) begin
        read_sub_vector[16*quad +: 16] = read_sub_vector[16*quad +: 16] | (column_sub_vector[entry][quad] & {16{read_select[entry]}});
        read_data[quad] = read_data[quad] | (column_data[entry][quad] & read_select[entry]);
        read_error[quad] = read_error[quad] | (column_error[entry][quad] & read_select[entry]);
      end
    end
  end

endmodule
