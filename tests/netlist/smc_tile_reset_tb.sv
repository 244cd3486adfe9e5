`timescale 1ns/1ps

module smc_tile_reset_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 48;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  logic probe_ready;
  logic cresp_valid;
  logic [3:0] qprobe_valid;
  logic slot_rsv_valid;
  logic slot_rel_valid;
  logic slot_ret_valid;
  logic tile_idle;
  logic evt_probe;
  logic evt_cresp;
  logic [3:0] evt_resp_drop;

  always #0.476 core_clk = ~core_clk;

  smc_tile dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .probe_valid(1'b0),
    .probe_ready(probe_ready),
    .probe_data('0),
    .cresp_valid(cresp_valid),
    .cresp_data(),
    .qprobe_valid(qprobe_valid),
    .qprobe_ready('0),
    .qprobe_data(),
    .presp_valid('0),
    .presp_data('0),
    .slot_rsv_valid(slot_rsv_valid),
    .slot_rsv_index(),
    .slot_rel_valid(slot_rel_valid),
    .slot_rel_index(),
    .slot_ret_valid(slot_ret_valid),
    .slot_ret_index(),
    .slot_ret_ready(1'b0),
    .slot_free_valid(1'b0),
    .slot_free_index('0),
    .probe_hold(1'b0),
    .tile_idle(tile_idle),
    .evt_probe(evt_probe),
    .evt_cresp(evt_cresp),
    .evt_resp_drop(evt_resp_drop),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  int unknown;
  bit reported [string];

  task automatic check(string name, logic [31:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index])) begin
        string label = width > 1 ? $sformatf("%s[%0d]", name, bit_index) : name;
        if (!reported.exists(label)) begin
          reported[label] = 1;
          unknown++;
          $display("%t: %s is %b after reset", $realtime, label, value[bit_index]);
        end
      end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 10);
    unknown = 0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge core_clk);
      check("probe_ready", probe_ready, 1);
      check("cresp_valid", cresp_valid, 1);
      check("qprobe_valid", qprobe_valid, 4);
      check("slot_rsv_valid", slot_rsv_valid, 1);
      check("slot_rel_valid", slot_rel_valid, 1);
      check("slot_ret_valid", slot_ret_valid, 1);
      check("tile_idle", tile_idle, 1);
      check("evt_probe", evt_probe, 1);
      check("evt_cresp", evt_cresp, 1);
      check("evt_resp_drop", evt_resp_drop, 4);
    end

    $display("%0d control outputs unknown over %0d idle cycles after reset", unknown, IDLE_CYCLES);
    if (unknown != 0)
      $error("%0d control outputs unknown", unknown);
    $finish;
  end

endmodule
