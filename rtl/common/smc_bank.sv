module smc_bank (
  input  logic clk,
  input  logic rst_n,

  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  input  logic bist_mode,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [5:0] bist_addr,
  input  logic bist_data,
  output logic bist_mismatch
);

  // collar
  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;
  logic [255:0] ram_wdata;

  assign ram_ce = bist_mode ? bist_ce : ce;
  assign ram_we = bist_mode ? bist_we : we;
  assign ram_addr = bist_mode ? bist_addr : addr;
  assign ram_wdata = bist_mode ? {256{bist_data}} : wdata;

  fakeram7_64x256 u_ram (
    .rd_out(rdata),
    .addr_in(ram_addr),
    .we_in(ram_we),
    .wd_in(ram_wdata),
    .clk(clk),
    .ce_in(ram_ce)
  );

  // read comparator
  // a test read is compared in the cycle after the macro samples it, against that cycle's background
  logic check_q;
  logic expect_q;
  logic mismatch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      mismatch_q <= 1'b0;
    end else begin
      check_q <= bist_mode & bist_ce & ~bist_we;
      mismatch_q <= check_q & (rdata != {256{expect_q}});
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= bist_data;
  end

  assign bist_mismatch = mismatch_q;

endmodule
