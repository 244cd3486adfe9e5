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
  logic [N-1:0] masked_first;
  logic [N-1:0] request_first;

  assign masked = request & above_q;
  assign masked_first = masked & (~masked + N'(1));
  assign request_first = request & (~request + N'(1));
  assign grant = (masked != '0) ? masked_first : request_first;

  always_ff @(posedge clk) begin
    if (!rst_n)
      above_q <= '1;
    else if (advance && (grant != '0))
      above_q <= ~((grant << 1) - N'(1));
  end

endmodule
