module smc_bank_sched
  import smc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [QUADS*LINK_BEATS-1:0] held_valid,
  input  logic [QUADS*LINK_BEATS*TILE_BITS-1:0] held_tile,
  input  logic [TILES-1:0] bank_blocked,

  output logic [QUADS*LINK_BEATS-1:0] pick,
  output logic [QUADS-1:0] bank_link [TILES]
);

  // each link offers one held beat whose bank is not blocked, in turn, and each bank takes one
  // offer, also in turn
  // a link that loses keeps its choice, so the bank's turn reaches it
  logic [TILES-1:0] wants [QUADS][LINK_BEATS];
  logic [LINK_BEATS-1:0] eligible [QUADS];
  logic [LINK_BEATS-1:0] choice [QUADS];
  logic [QUADS-1:0] request [TILES];
  logic [QUADS-1:0] offer [TILES];
  logic [QUADS-1:0] won;

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      for (int e = 0; e < LINK_BEATS; e++) begin
        for (int b = 0; b < TILES; b++) begin
          wants[q][e][b] = held_valid[LINK_BEATS*q+e]
                           & (held_tile[TILE_BITS*(LINK_BEATS*q+e) +: TILE_BITS] == TILE_BITS'(b));
        end
        eligible[q][e] = |(wants[q][e] & ~bank_blocked);
      end
    end
  end

  for (genvar q = 0; q < QUADS; q++) begin : g_link
    smc_rr_arbiter #(.N(LINK_BEATS)) u_choice (
      .clk(clk),
      .rst_n(rst_n),
      .request(eligible[q]),
      .advance(won[q]),
      .grant(choice[q])
    );
  end

  always_comb begin
    for (int b = 0; b < TILES; b++) begin
      for (int q = 0; q < QUADS; q++) begin
        request[b][q] = 1'b0;
        for (int e = 0; e < LINK_BEATS; e++) begin
          request[b][q] = request[b][q] | (choice[q][e] & wants[q][e][b]);
        end
      end
    end
  end

  for (genvar b = 0; b < TILES; b++) begin : g_bank
    smc_rr_arbiter #(.N(QUADS)) u_offer (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[b]),
      .advance(1'b1),
      .grant(offer[b])
    );
  end

  always_comb begin
    won = '0;
    for (int b = 0; b < TILES; b++) begin
      won = won | offer[b];
    end
    for (int q = 0; q < QUADS; q++) begin
      pick[LINK_BEATS*q +: LINK_BEATS] = choice[q] & {LINK_BEATS{won[q]}};
    end
  end

  // link of each bank's write in the bank stage
  logic [QUADS-1:0] bank_link_q [TILES];

  always_ff @(posedge clk) begin
    for (int b = 0; b < TILES; b++) begin
      if (!rst_n)
        bank_link_q[b] <= '0;
      else
        bank_link_q[b] <= offer[b];
    end
  end

  assign bank_link = bank_link_q;

endmodule
