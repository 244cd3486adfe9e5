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

  assign resp_drop_sum = {2'd0, quad_drop_sum[0]} + {2'd0, quad_drop_sum[1]} + {2'd0, quad_drop_sum[2]} + {2'd0, quad_drop_sum[3]};

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_probes <= '0;
      count_cresp <= '0;
      count_resp_drop <= '0;
      count_beat_drop <= '0;
      count_lines <= '0;
    end else begin
      count_probes <= clear_count_delayed[0] ? {28'd0, probe_sum} : count_probes + {28'd0, probe_sum};
      count_cresp <= clear_count_delayed[1] ? {28'd0, cresp_sum} : count_cresp + {28'd0, cresp_sum};
      count_resp_drop <= clear_count_delayed[2] ? {26'd0, resp_drop_sum} : count_resp_drop + {26'd0, resp_drop_sum};
      count_beat_drop <= clear_count_delayed[3] ? {29'd0, beat_drop_sum} : count_beat_drop + {29'd0, beat_drop_sum};
      count_lines <= clear_count_delayed[4] ? {28'd0, line_sum} : count_lines + {28'd0, line_sum};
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
