module smc_mbist (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic bist_ce,
  output logic bist_we,
  output logic [5:0] bist_addr,
  output logic bist_data,
  input  logic [7:0] bist_mismatch,
  output logic [7:0] fail,
  output logic finish
);

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic [2:0] element;
  logic step;
  logic [2:0] tail;

  logic two_step;
  logic descending;
  logic element_end;
  logic last_op;

  assign two_step = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_end = descending ? (bist_addr == 6'd0) : (bist_addr == 6'd63);
  assign last_op = (element == 3'd5) && element_end;

  // next operation
  logic [2:0] next_element;
  logic next_step;
  logic [5:0] next_addr;
  logic next_we;
  logic next_data;

  always_comb begin
    next_element = element;
    next_step = 1'b0;
    next_addr = bist_addr;
    if (two_step && !step) begin
      next_step = 1'b1;
    end else if (element_end) begin
      next_element = element + 3'd1;
      next_addr = ((element == 3'd2) || (element == 3'd3)) ? 6'd63 : 6'd0;
    end else if (descending) begin
      next_addr = bist_addr - 6'd1;
    end else begin
      next_addr = bist_addr + 6'd1;
    end
  end

  // a read expects the complement of what the same element writes
  assign next_we = (next_element == 3'd0) || next_step;
  assign next_data = next_we ? next_element[0] : !next_element[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      tail <= 3'b000;
    end else begin
      bist_ce <= start || (bist_ce && !last_op);
      tail <= {tail[1:0], bist_ce && last_op};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element <= 3'd0;
      step <= 1'b0;
      bist_addr <= 6'd0;
      bist_we <= 1'b1;
      bist_data <= 1'b0;
    end else if (bist_ce) begin
      element <= next_element;
      step <= next_step;
      bist_addr <= next_addr;
      bist_we <= next_we;
      bist_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail <= '0;
    end else begin
      fail <= fail | bist_mismatch;
    end
  end

  // the collar reports a read two cycles after it is presented, so finish waits for the last one
  assign finish = tail[2];

endmodule
