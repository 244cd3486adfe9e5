module smc_rr_arbiter #(
  parameter int N = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [N-1:0] request,
  input  logic advance,
  output logic [N-1:0] grant
);

  // requesters above the last winner go first
  logic [N-1:0] above_q;
  logic [N-1:0] masked;
  logic [N-1:0] above_next;
  logic masked_seen;
  logic request_seen;
  logic granted_seen;

  assign masked = request & above_q;

  always_comb begin
    masked_seen = 1'b0;
    request_seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      grant[i] = (masked != '0) ? (masked[i] & ~masked_seen) : (request[i] & ~request_seen);
      masked_seen = masked_seen | masked[i];
      request_seen = request_seen | request[i];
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
