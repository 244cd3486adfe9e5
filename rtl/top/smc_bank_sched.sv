module smc_bank_sched
  import smc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [QUADS*LINK_BEATS-1:0] held_valid,
  input  logic [QUADS*LINK_BEATS*TILES-1:0] held_bank,
  input  logic [QUADS*LINK_BEATS-1:0] picked_entry,
  input  logic [TILES-1:0] bank_blocked,

  output logic [QUADS*LINK_BEATS-1:0] pick,
  output logic [QUADS-1:0] picked,
  output logic [QUADS-1:0] bank_link [TILES]
);

  // the links go in turn, the first place moving on by one every cycle, and each takes one held
  // beat whose bank is neither blocked nor taken by a link ahead of it
  // a link chooses among its free banks by its own round robin over the banks, and within the
  // bank by its round robin over the entries, which is worked out ahead for every bank, so that
  // the chain from one link to the next carries only eight bank bits
  // all four orders are worked out side by side, and the turn flop picks one at the end
  logic [TILES-1:0] wants [QUADS][LINK_BEATS];
  logic [TILES-1:0] has [QUADS];
  logic [LINK_BEATS-1:0] entry_above_q [QUADS];
  logic [TILES-1:0] bank_above_q [QUADS];
  logic [LINK_BEATS-1:0] entry_ahead [QUADS][LINK_BEATS];
  logic [TILES-1:0] bank_ahead [QUADS][TILES];
  logic [LINK_BEATS-1:0] bank_entry [QUADS][TILES];
  logic [QUADS-1:0] first_q;

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      has[q] = '0;
      for (int e = 0; e < LINK_BEATS; e++) begin
        wants[q][e] = held_bank[TILES*(LINK_BEATS*q+e) +: TILES] & {TILES{held_valid[LINK_BEATS*q+e]}};
        has[q] = has[q] | wants[q][e];
      end
      has[q] = has[q] & ~bank_blocked;
    end
  end

  // round robin orders: those above the last one taken go first, then the rest
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      for (int i = 0; i < LINK_BEATS; i++)
        for (int j = 0; j < LINK_BEATS; j++)
          entry_ahead[q][i][j] = (j != i) & ((entry_above_q[q][j] & ~entry_above_q[q][i])
                                             | ((entry_above_q[q][j] == entry_above_q[q][i]) & (j < i)));
      for (int i = 0; i < TILES; i++)
        for (int j = 0; j < TILES; j++)
          bank_ahead[q][i][j] = (j != i) & ((bank_above_q[q][j] & ~bank_above_q[q][i])
                                            | ((bank_above_q[q][j] == bank_above_q[q][i]) & (j < i)));
    end
  end

  // entry of each bank, should the link take that bank
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      for (int b = 0; b < TILES; b++) begin
        for (int e = 0; e < LINK_BEATS; e++) begin
          logic earlier;
          earlier = 1'b0;
          for (int j = 0; j < LINK_BEATS; j++)
            earlier = earlier | (wants[q][j][b] & entry_ahead[q][e][j]);
          bank_entry[q][b][e] = wants[q][e][b] & ~earlier;
        end
      end
    end
  end

  // one order per first link
  logic [TILES-1:0] order_bank [QUADS][QUADS];

  always_comb begin
    logic [TILES-1:0] taken;
    logic [TILES-1:0] free;
    logic [1:0] q;

    for (int first = 0; first < QUADS; first++) begin
      taken = '0;
      for (int place = 0; place < QUADS; place++) begin
        q = 2'((first + place) % QUADS);
        free = has[q] & ~taken;
        for (int b = 0; b < TILES; b++)
          order_bank[first][q][b] = free[b] & ((free & bank_ahead[q][b]) == '0);
        taken = taken | order_bank[first][q];
      end
    end
  end

  logic [LINK_BEATS-1:0] grant [QUADS];
  logic [TILES-1:0] link_bank [QUADS];

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      link_bank[q] = '0;
      for (int first = 0; first < QUADS; first++)
        link_bank[q] = link_bank[q] | (order_bank[first][q] & {TILES{first_q[first]}});
      grant[q] = '0;
      for (int b = 0; b < TILES; b++)
        grant[q] = grant[q] | (bank_entry[q][b] & {LINK_BEATS{link_bank[q][b]}});
      pick[LINK_BEATS*q +: LINK_BEATS] = grant[q];
      picked[q] = link_bank[q] != '0;
    end
  end

  // turn and round robin pointers
  // the pointers move one cycle after the pick, from the link buffers' record of it and the bank
  // stage's link of each bank, which keeps their update off the pick's path
  logic [LINK_BEATS-1:0] entry_above_next [QUADS];
  logic [TILES-1:0] bank_above_next [QUADS];
  logic [TILES-1:0] taken_bank [QUADS];
  logic [QUADS-1:0] bank_link_q [TILES];

  always_comb begin
    logic granted_seen;
    for (int q = 0; q < QUADS; q++) begin
      for (int b = 0; b < TILES; b++)
        taken_bank[q][b] = bank_link_q[b][q];
      granted_seen = 1'b0;
      for (int e = 0; e < LINK_BEATS; e++) begin
        entry_above_next[q][e] = granted_seen;
        granted_seen = granted_seen | picked_entry[LINK_BEATS*q+e];
      end
      granted_seen = 1'b0;
      for (int b = 0; b < TILES; b++) begin
        bank_above_next[q][b] = granted_seen;
        granted_seen = granted_seen | taken_bank[q][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= QUADS'(1);
      for (int q = 0; q < QUADS; q++) begin
        entry_above_q[q] <= '1;
        bank_above_q[q] <= '1;
      end
    end else begin
      first_q <= {first_q[QUADS-2:0], first_q[QUADS-1]};
      for (int q = 0; q < QUADS; q++) begin
        if (taken_bank[q] != '0) begin
          entry_above_q[q] <= entry_above_next[q];
          bank_above_q[q] <= bank_above_next[q];
        end
      end
    end
  end

  // link of each bank's write in the bank stage
  always_ff @(posedge clk) begin
    for (int b = 0; b < TILES; b++) begin
      for (int q = 0; q < QUADS; q++) begin
        if (!rst_n)
          bank_link_q[b][q] <= 1'b0;
        else
          bank_link_q[b][q] <= link_bank[q][b];
      end
    end
  end

  assign bank_link = bank_link_q;

  // a link takes nothing only when each of its open beats wants a bank that another link takes
  logic [TILES-1:0] banks_taken;
  logic [QUADS-1:0] idle_with_free_beat;

  always_comb begin
    banks_taken = '0;
    for (int q = 0; q < QUADS; q++)
      banks_taken = banks_taken | link_bank[q];
    for (int q = 0; q < QUADS; q++) begin
      idle_with_free_beat[q] = 1'b0;
      for (int e = 0; e < LINK_BEATS; e++)
        idle_with_free_beat[q] = idle_with_free_beat[q]
                                 | ((grant[q] == '0) & |(wants[q][e] & ~bank_blocked & ~banks_taken));
    end
  end

  free_beat_taken: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) idle_with_free_beat == '0);
  one_link_per_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((link_bank[0] & link_bank[1]) | (link_bank[0] & link_bank[2]) | (link_bank[0] & link_bank[3])
     | (link_bank[1] & link_bank[2]) | (link_bank[1] & link_bank[3]) | (link_bank[2] & link_bank[3])) == '0);
  turn_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot(first_q));

endmodule
