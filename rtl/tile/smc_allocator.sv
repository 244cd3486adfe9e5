module smc_allocator
  import smc_pkg::*;
#(
  parameter int MERGE_ENTRIES = 56
) (
  input  logic core_clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic [QUADS-1:0] in_expected,
  input  logic in_needs_slot,
  input  logic [QUADS-1:0] queue_space,

  input  logic [MERGE_ENTRIES-1:0] entry_in_use,
  input  logic [MERGE_ENTRIES-1:0] entry_generation,

  input  logic release_valid,
  input  logic [SLOT_BITS-1:0] release_index,
  input  logic slot_free_valid,
  input  logic [SLOT_BITS-1:0] slot_free_index,

  output logic fire,
  output logic [MERGE_ENTRIES-1:0] alloc_entry,
  output logic [ENTRY_BITS-1:0] alloc_index,
  output logic alloc_generation,
  output logic [SLOT_BITS-1:0] alloc_slot,

  output logic slot_ready,
  output logic slot_spare,

  output logic slot_rsv_valid,
  output logic [SLOT_BITS-1:0] slot_rsv_index,
  output logic slots_all_free
);

  localparam int N = MERGE_ENTRIES;

  logic entry_valid_q;
  logic [N-1:0] entry_next_q;
  logic [ENTRY_BITS-1:0] entry_index_q;
  logic entry_generation_q;

  logic slot_valid_q;
  logic [SLOTS-1:0] slot_next_q;
  logic [SLOT_BITS-1:0] slot_index_q;
  logic [SLOTS-1:0] slot_free_q;

  logic slot_rsv_valid_q;
  logic [SLOT_BITS-1:0] slot_rsv_index_q;

  // allocation
  wire queues_ready = &(queue_space | ~in_expected);
  wire reserve = fire & in_needs_slot;

  assign fire = in_valid & entry_valid_q & (slot_valid_q | ~in_needs_slot) & queues_ready;
  assign alloc_entry = entry_next_q & {N{fire}};
  assign alloc_index = entry_index_q;
  assign alloc_generation = ~entry_generation_q;
  assign alloc_slot = in_needs_slot ? slot_index_q : '0;

  // next free entry, one cycle ahead
  // the candidate excludes the entry taken at this edge, and entries freed at this edge wait a cycle
  wire entry_advance = fire | ~entry_valid_q;
  wire [N-1:0] entry_candidates = ~entry_in_use & ~entry_next_q;
  logic [N-1:0] entry_prefix;
  logic [N-1:0] entry_grant;
  logic [ENTRY_BITS-1:0] entry_grant_index;

  smc_prefix_or #(
    .WIDTH(N)
  ) u_entry_prefix (
    .value(entry_candidates),
    .prefix(entry_prefix)
  );

  assign entry_grant = entry_candidates & ~{entry_prefix[N-2:0], 1'b0};

  always_comb begin
    entry_grant_index = '0;
    for (int entry = 0; entry < N; entry++)
      if (entry_grant[entry])
        entry_grant_index = entry_grant_index | ENTRY_BITS'(entry);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
      entry_next_q <= '0;
    end else if (entry_advance) begin
      entry_valid_q <= entry_prefix[N-1];
      entry_next_q <= entry_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (entry_advance) begin
      entry_index_q <= entry_grant_index;
      entry_generation_q <= |(entry_grant & entry_generation);
    end
  end

  // next free slot, one cycle ahead
  wire slot_advance = reserve | ~slot_valid_q;
  wire [SLOTS-1:0] slot_candidates = slot_free_q & ~slot_next_q;
  logic [SLOTS-1:0] slot_prefix;
  logic [SLOTS-1:0] slot_grant;
  logic [SLOT_BITS-1:0] slot_grant_index;

  smc_prefix_or #(
    .WIDTH(SLOTS)
  ) u_slot_prefix (
    .value(slot_candidates),
    .prefix(slot_prefix)
  );

  // a slot for the probe after the one that may reserve now
  assign slot_ready = slot_valid_q;
  assign slot_spare = slot_prefix[SLOTS-1];

  assign slot_grant = slot_candidates & ~{slot_prefix[SLOTS-2:0], 1'b0};

  always_comb begin
    slot_grant_index = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_grant[slot])
        slot_grant_index = slot_grant_index | SLOT_BITS'(slot);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_valid_q <= 1'b0;
      slot_next_q <= '0;
    end else if (slot_advance) begin
      slot_valid_q <= slot_prefix[SLOTS-1];
      slot_next_q <= slot_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (slot_advance)
      slot_index_q <= slot_grant_index;
  end

  // slot free list
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_free_q <= '1;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_free_q[slot] <= (slot_free_q[slot] & ~(reserve & slot_next_q[slot]))
                           | (release_valid & (release_index == SLOT_BITS'(slot)))
                           | (slot_free_valid & (slot_free_index == SLOT_BITS'(slot)));
      end
    end
  end

  assign slots_all_free = &slot_free_q;

  // reservation notice to the top
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      slot_rsv_valid_q <= 1'b0;
    else
      slot_rsv_valid_q <= reserve;
  end

  always_ff @(posedge core_clk) begin
    if (reserve)
      slot_rsv_index_q <= slot_index_q;
  end

  assign slot_rsv_valid = slot_rsv_valid_q & rst_n;
  assign slot_rsv_index = slot_rsv_index_q;

endmodule
