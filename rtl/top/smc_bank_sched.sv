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

  // each bank offers itself to one link, and each link takes one offer, both round robin
  // a bank pointer moves only when its offer is taken, so no link waits forever on a bank
  logic [TILES-1:0] wants [QUADS][LINK_BEATS];
  logic [QUADS-1:0] request [TILES];
  logic [QUADS-1:0] offer [TILES];
  logic [TILES-1:0] offered [QUADS];
  logic [TILES-1:0] accept [QUADS];
  logic [TILES-1:0] taken;

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      for (int e = 0; e < LINK_BEATS; e++) begin
        for (int b = 0; b < TILES; b++) begin
          wants[q][e][b] = held_valid[LINK_BEATS*q+e]
                           & (held_tile[TILE_BITS*(LINK_BEATS*q+e) +: TILE_BITS] == TILE_BITS'(b));
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < TILES; b++) begin
      for (int q = 0; q < QUADS; q++) begin
        request[b][q] = 1'b0;
        for (int e = 0; e < LINK_BEATS; e++) begin
          request[b][q] = request[b][q] | wants[q][e][b];
        end
        request[b][q] = request[b][q] & ~bank_blocked[b];
      end
    end
  end

  for (genvar b = 0; b < TILES; b++) begin : g_bank
    smc_rr_arbiter #(.N(QUADS)) u_offer (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[b]),
      .advance(taken[b]),
      .grant(offer[b])
    );
  end

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      for (int b = 0; b < TILES; b++) begin
        offered[q][b] = offer[b][q];
      end
    end
  end

  for (genvar q = 0; q < QUADS; q++) begin : g_link
    smc_rr_arbiter #(.N(TILES)) u_accept (
      .clk(clk),
      .rst_n(rst_n),
      .request(offered[q]),
      .advance(1'b1),
      .grant(accept[q])
    );
  end

  always_comb begin
    taken = '0;
    for (int q = 0; q < QUADS; q++) begin
      taken = taken | accept[q];
    end
  end

  // link of each bank's write in the bank stage
  logic [QUADS-1:0] bank_link_q [TILES];

  always_ff @(posedge clk) begin
    for (int b = 0; b < TILES; b++) begin
      for (int q = 0; q < QUADS; q++) begin
        if (!rst_n)
          bank_link_q[b][q] <= 1'b0;
        else
          bank_link_q[b][q] <= accept[q][b];
      end
    end
  end

  assign bank_link = bank_link_q;

  // the lowest entry of the link that holds a beat for the accepted bank
  logic [LINK_BEATS-1:0] candidate [QUADS];
  logic [QUADS-1:0] candidate_seen;

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      candidate_seen[q] = 1'b0;
      for (int e = 0; e < LINK_BEATS; e++) begin
        candidate[q][e] = |(wants[q][e] & accept[q]);
        pick[LINK_BEATS*q+e] = candidate[q][e] & ~candidate_seen[q];
        candidate_seen[q] = candidate_seen[q] | candidate[q][e];
      end
    end
  end

endmodule
