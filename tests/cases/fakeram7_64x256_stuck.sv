module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  // the bank model with one cell stuck at 1, in the bank of slice 5 alone
  localparam string STUCK_SLICE = "g_slice[5].";
  localparam int STUCK_WORD = 37;
  localparam int STUCK_BIT = 200;

  reg [255:0] words [64];
  bit stuck;

  initial begin
    automatic string path = $sformatf("%m");
    stuck = 0;
    for (int at = 0; at + STUCK_SLICE.len() <= path.len(); at++)
      if (path.substr(at, at + STUCK_SLICE.len() - 1) == STUCK_SLICE)
        stuck = 1;
    if (stuck)
      $display("%m: bit %0d of word %0d stuck at 1", STUCK_BIT, STUCK_WORD);
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
      if (stuck && addr_in == STUCK_WORD)
        words[addr_in][STUCK_BIT] <= 1'b1;
    end
    if (ce_in && !we_in)
      rd_out <= words[addr_in];
  end

endmodule
