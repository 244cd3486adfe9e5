module smc_bist_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic tap_start,
  input  logic axi_start,
  input  logic [7:0] tile_idle,
  input  logic datapath_idle,
  output logic probe_hold,
  output logic bist_owns_banks,
  output logic march_start,
  input  logic march_finish,
  input  logic [7:0] march_fail,
  output logic all_tiles_idle,
  output logic draining,
  output logic testing,
  output logic busy,
  output logic [7:0] result_fail,
  output logic [7:0] result_bank_done,
  output logic result_done
);

  // tap start
  logic tap_level;
  logic tap_seen;
  logic tap_pulse;

  smc_sync u_tap_sync (
    .clk(clk),
    .d(tap_start),
    .q(tap_level)
  );

  always_ff @(posedge clk) begin
    tap_seen <= tap_level;
  end

  assign tap_pulse = tap_level && !tap_seen;

  // idle sampling
  // only cycles in which the tiles already see probe_hold count towards the drain
  logic engine_idle;
  logic [1:0] quiet_count;
  logic drained;
  logic finishing;
  logic accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_tiles_idle <= 1'b0;
      engine_idle <= 1'b0;
    end else begin
      all_tiles_idle <= &tile_idle;
      engine_idle <= (&tile_idle) && datapath_idle && draining;
    end
  end

  assign accept = (tap_pulse || axi_start) && !busy;
  assign drained = draining && engine_idle && (quiet_count == 2'd3);

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      testing <= 1'b0;
      finishing <= 1'b0;
      quiet_count <= 2'd0;
    end else begin
      draining <= accept || (draining && !drained);
      testing <= drained || (testing && !march_finish);
      finishing <= testing && march_finish;
      if (accept || !engine_idle) begin
        quiet_count <= 2'd0;
      end else begin
        quiet_count <= quiet_count + 2'd1;
      end
    end
  end

  assign busy = draining || testing || finishing;
  assign probe_hold = draining || testing;
  assign bist_owns_banks = testing;
  assign march_start = drained;

  // visible results
  logic tested;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_fail <= '0;
      tested <= 1'b0;
      result_done <= 1'b0;
    end else begin
      if (testing && march_finish) begin
        result_fail <= march_fail;
        tested <= 1'b1;
      end
      if (accept) begin
        result_done <= 1'b0;
      end else if (finishing) begin
        result_done <= 1'b1;
      end
    end
  end

  // every bank runs the same sequence, so one flop serves all eight done bits
  assign result_bank_done = {8{tested}};

  // a new run changes the results only after done has been low for 128 cycles, longer than
  // the tap's synchronizer takes to pass it on
  // verilator lint_off TICKCOUNT
  bist_results_settled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($changed(result_fail) || $changed(tested)) |-> (!result_done && !$past(result_done, 128)));
  // verilator lint_on TICKCOUNT

endmodule
