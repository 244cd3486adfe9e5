module smc_completion
  import smc_pkg::*;
#(
  parameter int MERGE_ENTRIES = 56
) (
  input  logic core_clk,
  input  logic rst_n,

  input  logic [MERGE_ENTRIES-1:0] entry_done,
  output logic [MERGE_ENTRIES-1:0] pick,
  output logic [MERGE_ENTRIES-1:0] read_select,

  input  logic [11:0] read_txn_id,
  input  logic [3:0] read_opcode,
  input  logic [5:0] read_requester,
  input  logic read_has_slot,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic [QUADS-1:0] read_received,
  input  logic [QUADS*16-1:0] read_sub_vector,
  input  logic [QUADS-1:0] read_data,
  input  logic [QUADS-1:0] read_error,

  output logic cresp_valid,
  output logic cresp_sent,
  output logic [CRESP_BITS-1:0] cresp_data,

  output logic slot_rel_valid,
  output logic [SLOT_BITS-1:0] slot_rel_index,
  output logic return_push,
  output logic [SLOT_BITS-1:0] return_index
);

  localparam int N = MERGE_ENTRIES;

  logic [N-1:0] complete_q;
  logic [N-1:1] above_q;
  logic [N-1:0] pick_q;
  logic pick_valid_q;

  // registered complete vector
  // the entry picked at this edge leaves the vector here, while its in-use bit clears in the array
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      complete_q <= '0;
    else
      complete_q <= entry_done & ~pick;
  end

  // round robin pick, entries above the last pick first
  // the low half of the request holds only the entries above the pointer, so the lowest set bit
  // of the whole is the next entry in round robin order
  logic [2*N-1:0] request;
  logic [2*N-1:0] request_prefix;
  logic [2*N-1:0] grant;
  logic [N-1:1] above_next;

  assign request = {complete_q, complete_q & {above_q, 1'b0}};

  smc_prefix_or #(
    .WIDTH(2*N)
  ) u_request_prefix (
    .value(request),
    .prefix(request_prefix)
  );

  assign grant = request & ~{request_prefix[2*N-2:0], 1'b0};
  assign pick = grant[N-1:0] | grant[2*N-1:N];

  // entries above the pick, read from the prefix of the half that held it
  assign above_next = request_prefix[N-1] ? request_prefix[N-2:0] : request_prefix[2*N-2:N];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      above_q <= '0;
      pick_q <= '0;
      pick_valid_q <= 1'b0;
    end else begin
      if (request_prefix[2*N-1])
        above_q <= above_next;
      pick_q <= pick;
      pick_valid_q <= request_prefix[2*N-1];
    end
  end

  assign read_select = pick_q;

  // combined response
  logic [QUADS-1:0] data_bits;
  logic data_any;
  logic data_repeat;
  logic [QUADS*16-1:0] sharers;

  assign data_bits = read_data & read_received;
  assign data_any = |data_bits;
  assign data_repeat = |(data_bits & (data_bits - QUADS'(1)));

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++)
      sharers[16*quad +: 16] = read_sub_vector[16*quad +: 16] & {16{read_received[quad]}};
  end

  // the read is all zero when nothing was picked, so the register loads every cycle
  logic cresp_valid_q;
  logic [CRESP_BITS-7:0] cresp_q;
  logic slot_rel_valid_q;
  logic [SLOT_BITS-1:0] slot_rel_index_q;

  always_ff @(posedge core_clk) begin
    cresp_q[11:0] <= read_txn_id;
    cresp_q[75:12] <= sharers;
    cresp_q[76] <= data_any & read_has_slot;
    cresp_q[77] <= |(read_error & read_received);
    cresp_q[78] <= data_any & ~read_has_slot;
    cresp_q[79] <= data_repeat;
    cresp_q[83:80] <= read_opcode;
    cresp_q[89:84] <= read_requester;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cresp_valid_q <= 1'b0;
      slot_rel_valid_q <= 1'b0;
    end else begin
      cresp_valid_q <= pick_valid_q;
      slot_rel_valid_q <= pick_valid_q & read_has_slot & ~data_any;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_rel_index_q <= read_slot;
  end

  assign cresp_valid = cresp_valid_q & rst_n;
  assign cresp_sent = cresp_valid_q;
  assign cresp_data = {6'b0, cresp_q};
  assign slot_rel_valid = slot_rel_valid_q & rst_n;
  assign slot_rel_index = slot_rel_index_q;

  // slots whose line will come back join the return order here
  assign return_push = pick_valid_q & read_has_slot & data_any;
  assign return_index = read_slot;

endmodule
