module smc_tile
  import smc_pkg::*;
#(
  parameter int MERGE_ENTRIES = smc_pkg::ENTRIES_PER_TILE
) (
  input  logic core_clk,
  input  logic rst_n,

  input  logic probe_valid,
  output logic probe_ready,
  input  logic [PROBE_BITS-1:0] probe_data,

  output logic cresp_valid,
  output logic [CRESP_BITS-1:0] cresp_data,

  output logic [QUADS-1:0] qprobe_valid,
  input  logic [QUADS-1:0] qprobe_ready,
  output logic [QUADS*QPROBE_BITS-1:0] qprobe_data,

  input  logic [QUADS-1:0] presp_valid,
  input  logic [QUADS*PRESP_BITS-1:0] presp_data,

  output logic slot_rsv_valid,
  output logic [SLOT_BITS-1:0] slot_rsv_index,
  output logic slot_rel_valid,
  output logic [SLOT_BITS-1:0] slot_rel_index,
  output logic slot_ret_valid,
  output logic [SLOT_BITS-1:0] slot_ret_index,
  input  logic slot_ret_ready,
  input  logic slot_free_valid,
  input  logic [SLOT_BITS-1:0] slot_free_index,

  input  logic probe_hold,
  output logic tile_idle,

  output logic evt_probe,
  output logic evt_cresp,
  output logic [QUADS-1:0] evt_resp_drop,

  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // the chains are stitched into the netlist after placement
  input  logic [7:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0] scan_out
);

  localparam int N = MERGE_ENTRIES;

  // local reset stage
  // The reset is registered once inside the tile, so the gating of valid and ready outputs
  // starts from a nearby flop rather than from the top's synchronizer across the die. This
  // flop stays off the scan chains like the synchronizer that feeds it.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // probe input
  logic in_valid;
  logic [63:0] in_sharers;
  logic [39:0] in_address;
  logic [11:0] in_txn_id;
  logic [3:0] in_opcode;
  logic [5:0] in_requester;
  logic [QUADS-1:0] in_expected;
  logic in_needs_slot;
  logic input_empty;
  logic fire;
  logic [QUADS-1:0] queue_space;
  logic [QUADS-1:0] queue_empty;
  logic slot_ready;
  logic slot_spare;

  smc_probe_input u_probe_input (
    .core_clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .probe_valid(probe_valid),
    .probe_ready(probe_ready),
    .probe_data(probe_data),
    .probe_hold(probe_hold),
    .queue_space(queue_space),
    .queue_empty(queue_empty),
    .slot_ready(slot_ready),
    .slot_spare(slot_spare),
    .fire(fire),
    .in_valid(in_valid),
    .in_sharers(in_sharers),
    .in_address(in_address),
    .in_txn_id(in_txn_id),
    .in_opcode(in_opcode),
    .in_requester(in_requester),
    .in_expected(in_expected),
    .in_needs_slot(in_needs_slot),
    .empty(input_empty),
    .evt_probe(evt_probe)
  );

  // allocator
  logic [N-1:0] entry_in_use;
  logic [N-1:0] entry_generation;
  logic [N-1:0] alloc_entry;
  logic [ENTRY_BITS-1:0] alloc_index;
  logic alloc_generation;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic slots_all_free;

  smc_allocator #(
    .MERGE_ENTRIES(N)
  ) u_allocator (
    .core_clk(core_clk),
    .rst_n(reset_n),
    .in_valid(in_valid),
    .in_expected(in_expected),
    .in_needs_slot(in_needs_slot),
    .queue_space(queue_space),
    .entry_in_use(entry_in_use),
    .entry_generation(entry_generation),
    .release_valid(slot_rel_valid),
    .release_index(slot_rel_index),
    .slot_free_valid(slot_free_valid),
    .slot_free_index(slot_free_index),
    .fire(fire),
    .alloc_entry(alloc_entry),
    .alloc_index(alloc_index),
    .alloc_generation(alloc_generation),
    .alloc_slot(alloc_slot),
    .slot_ready(slot_ready),
    .slot_spare(slot_spare),
    .slot_rsv_valid(slot_rsv_valid),
    .slot_rsv_index(slot_rsv_index),
    .slots_all_free(slots_all_free)
  );

  // merge array
  logic [N-1:0] entry_done;
  logic [N-1:0] pick;
  logic [N-1:0] read_select;
  logic [11:0] read_txn_id;
  logic [3:0] read_opcode;
  logic [5:0] read_requester;
  logic read_has_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [QUADS-1:0] read_received;
  logic [QUADS*16-1:0] read_sub_vector;
  logic [QUADS-1:0] read_data;
  logic [QUADS-1:0] read_error;

  smc_merge_array #(
    .MERGE_ENTRIES(N)
  ) u_merge_array (
    .core_clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .alloc_entry(alloc_entry),
    .alloc_txn_id(in_txn_id),
    .alloc_opcode(in_opcode),
    .alloc_requester(in_requester),
    .alloc_expected(in_expected),
    .alloc_has_slot(in_needs_slot),
    .alloc_slot(alloc_slot),
    .presp_valid(presp_valid),
    .presp_data(presp_data),
    .pick(pick),
    .read_select(read_select),
    .entry_in_use(entry_in_use),
    .entry_generation(entry_generation),
    .entry_done(entry_done),
    .resp_drop(evt_resp_drop),
    .read_txn_id(read_txn_id),
    .read_opcode(read_opcode),
    .read_requester(read_requester),
    .read_has_slot(read_has_slot),
    .read_slot(read_slot),
    .read_received(read_received),
    .read_sub_vector(read_sub_vector),
    .read_data(read_data),
    .read_error(read_error)
  );

  // completion
  logic return_push;
  logic [SLOT_BITS-1:0] return_index;

  smc_completion #(
    .MERGE_ENTRIES(N)
  ) u_completion (
    .core_clk(core_clk),
    .rst_n(reset_n),
    .entry_done(entry_done),
    .pick(pick),
    .read_select(read_select),
    .read_txn_id(read_txn_id),
    .read_opcode(read_opcode),
    .read_requester(read_requester),
    .read_has_slot(read_has_slot),
    .read_slot(read_slot),
    .read_received(read_received),
    .read_sub_vector(read_sub_vector),
    .read_data(read_data),
    .read_error(read_error),
    .cresp_valid(cresp_valid),
    .cresp_sent(evt_cresp),
    .cresp_data(cresp_data),
    .slot_rel_valid(slot_rel_valid),
    .slot_rel_index(slot_rel_index),
    .return_push(return_push),
    .return_index(return_index)
  );

  // fan-out
  for (genvar quad = 0; quad < QUADS; quad++) begin : g_fanout
    smc_fanout_queue u_queue (
      .core_clk(core_clk),
      .rst_n(reset_n),
      .push(fire & in_expected[quad]),
      .push_address(in_address),
      .push_opcode(in_opcode),
      .push_sub_vector(in_sharers[16*quad +: 16]),
      .push_entry(alloc_index),
      .push_generation(alloc_generation),
      .push_slot(alloc_slot),
      .space(queue_space[quad]),
      .empty(queue_empty[quad]),
      .qprobe_valid(qprobe_valid[quad]),
      .qprobe_ready(qprobe_ready[quad]),
      .qprobe_data(qprobe_data[QPROBE_BITS*quad +: QPROBE_BITS])
    );
  end

  // return order of slots with data
  logic return_empty;

  smc_return_queue u_return_queue (
    .core_clk(core_clk),
    .rst_n(reset_n),
    .push(return_push),
    .push_index(return_index),
    .empty(return_empty),
    .slot_ret_valid(slot_ret_valid),
    .slot_ret_index(slot_ret_index),
    .slot_ret_ready(slot_ret_ready)
  );

  // idle
  logic tile_idle_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      tile_idle_q <= 1'b0;
    else
      tile_idle_q <= input_empty & ~|entry_in_use & slots_all_free & (&queue_empty) & return_empty;
  end

  assign tile_idle = tile_idle_q;
  assign scan_out = '0;

endmodule
