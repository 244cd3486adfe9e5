module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  // simulation model of the kit's macro, whose own view is an empty stub
  // the read port holds its word until the next read, and a write leaves it unchanged
  reg [255:0] words [64];

  always @(posedge clk) begin
    if (ce_in && we_in)
      words[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= words[addr_in];
  end

endmodule
