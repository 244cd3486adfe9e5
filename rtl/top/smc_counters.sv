module smc_counters (
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] evt_probe,
  input  logic [7:0] evt_cresp,
  input  logic [31:0] evt_resp_drop,
  input  logic [7:0] cresp_err_quadrant,
  input  logic [7:0] cresp_err_no_slot,
  input  logic [7:0] cresp_err_repeat,
  input  logic [3:0] evt_beat_drop,
  input  logic [7:0] evt_line,
  input  logic [4:0] clear_count,
  input  logic [4:0] clear_error,
  output logic [31:0] count_probes,
  output logic [31:0] count_cresp,
  output logic [31:0] count_resp_drop,
  output logic [31:0] count_beat_drop,
  output logic [31:0] count_lines,
  output logic [4:0] error
);

  // the upper 24 bits take a precomputed increment, so the carry chain ends after the low byte
  function automatic logic [31:0] advance(input logic [31:0] count, input logic [5:0] amount, input logic clear);
    logic [8:0] low;
    logic [23:0] high;
    low = {1'b0, count[7:0]} + {3'd0, amount};
    high = low[8] ? count[31:8] + 24'd1 : count[31:8];
    return clear ? {26'd0, amount} : {high, low[7:0]};
  endfunction

  // event sums
  // the tile events arrive from across the tile row, so they are summed and registered before the
  // adders, and the clears are delayed by the same stage to keep clear-then-add within one cycle
  logic [3:0] probe_ones;
  logic [3:0] cresp_ones;
  logic [3:0] quad_drop_ones [4];
  logic [2:0] beat_drop_ones;
  logic [3:0] line_ones;
  logic [3:0] probe_sum;
  logic [3:0] cresp_sum;
  logic [3:0] quad_drop_sum [4];
  logic [5:0] resp_drop_sum;
  logic [2:0] beat_drop_sum;
  logic [3:0] line_sum;
  logic [4:0] error_event;
  logic [4:0] clear_count_delayed;
  logic [4:0] clear_error_delayed;

  always_comb begin
    probe_ones = '0;
    cresp_ones = '0;
    line_ones = '0;
    for (int t = 0; t < 8; t++) begin
      probe_ones = probe_ones + {3'd0, evt_probe[t]};
      cresp_ones = cresp_ones + {3'd0, evt_cresp[t]};
      line_ones = line_ones + {3'd0, evt_line[t]};
    end
  end

  // drops per quadrant
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_drop_ones[q] = '0;
      for (int t = 0; t < 8; t++) begin
        quad_drop_ones[q] = quad_drop_ones[q] + {3'd0, evt_resp_drop[4*t + q]};
      end
    end
  end

  always_comb begin
    beat_drop_ones = '0;
    for (int q = 0; q < 4; q++) begin
      beat_drop_ones = beat_drop_ones + {2'd0, evt_beat_drop[q]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_sum <= '0;
      cresp_sum <= '0;
      quad_drop_sum <= '{default: '0};
      beat_drop_sum <= '0;
      line_sum <= '0;
      error_event <= '0;
      clear_count_delayed <= '0;
      clear_error_delayed <= '0;
    end else begin
      probe_sum <= probe_ones;
      cresp_sum <= cresp_ones;
      quad_drop_sum <= quad_drop_ones;
      beat_drop_sum <= beat_drop_ones;
      line_sum <= line_ones;
      error_event[0] <= |evt_resp_drop;
      error_event[1] <= |evt_beat_drop;
      error_event[2] <= |cresp_err_quadrant;
      error_event[3] <= |cresp_err_no_slot;
      error_event[4] <= |cresp_err_repeat;
      clear_count_delayed <= clear_count;
      clear_error_delayed <= clear_error;
    end
  end

  // drops take one more stage, so they reach their counter a cycle after the other events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_drop_sum <= '0;
    end else begin
      resp_drop_sum <= {2'd0, quad_drop_sum[0]} + {2'd0, quad_drop_sum[1]} + {2'd0, quad_drop_sum[2]} + {2'd0, quad_drop_sum[3]};
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_probes <= '0;
      count_cresp <= '0;
      count_resp_drop <= '0;
      count_beat_drop <= '0;
      count_lines <= '0;
    end else begin
      count_probes <= advance(count_probes, {2'd0, probe_sum}, clear_count_delayed[0]);
      count_cresp <= advance(count_cresp, {2'd0, cresp_sum}, clear_count_delayed[1]);
      count_resp_drop <= advance(count_resp_drop, resp_drop_sum, clear_count_delayed[2]);
      count_beat_drop <= advance(count_beat_drop, {3'd0, beat_drop_sum}, clear_count_delayed[3]);
      count_lines <= advance(count_lines, {2'd0, line_sum}, clear_count_delayed[4]);
    end
  end

  // sticky errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~clear_error_delayed) | error_event;
    end
  end

endmodule
