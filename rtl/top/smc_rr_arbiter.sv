module smc_rr_arbiter #(
  parameter int N = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [N-1:0] request,
  input  logic advance,
  output logic [N-1:0] grant
);

  // requesters above the last winner go first, then the rest, each group from the lowest index
  // the order of every pair (ahead[i][j]: j goes before i) comes from the pointer alone, so a
  // request passes two levels of logic on its way to a grant
  logic [N-1:0] above_q;
  logic [N-1:0] ahead [N];
  logic [N-1:0] above_next;
  logic granted_seen;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        ahead[i][j] = (j != i) & ((above_q[j] & ~above_q[i]) | ((above_q[j] == above_q[i]) & (j < i)));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      grant[i] = request[i] & ((request & ahead[i]) == '0);
    end
  end

  always_comb begin
    granted_seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      above_next[i] = granted_seen;
      granted_seen = granted_seen | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      above_q <= '1;
    else if (advance && (grant != '0))
      above_q <= above_next;
  end

endmodule
