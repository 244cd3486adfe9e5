module smc_top
  import smc_pkg::*;
(
  input  logic core_clk,
  input  logic axi_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,

  input  logic [TILES-1:0] home_probe_valid,
  output logic [TILES-1:0] home_probe_ready,
  input  logic [TILES*PROBE_BITS-1:0] home_probe_data,
  output logic [TILES-1:0] home_cresp_valid,
  output logic [TILES*CRESP_BITS-1:0] home_cresp_data,
  output logic [TILES-1:0] home_ret_valid,
  input  logic [TILES-1:0] home_ret_ready,
  output logic [TILES*BEAT_BITS-1:0] home_ret_data,

  output logic [QUADS-1:0] quad_probe_valid,
  output logic [QUADS*QPROBE_BITS-1:0] quad_probe_data,
  input  logic [QUADS-1:0] quad_probe_credit,
  input  logic [QUADS-1:0] quad_resp_valid,
  input  logic [QUADS*PRESP_BITS-1:0] quad_resp_data,
  input  logic [QUADS-1:0] quad_data_valid,
  input  logic [QUADS*BEAT_BITS-1:0] quad_data_data,
  input  logic [QUADS*TAG_BITS-1:0] quad_data_tag,
  output logic [QUADS-1:0] quad_data_credit,

  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0] s_axi_awprot,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0] s_axi_arprot,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  input  logic tap_tck,
  input  logic tap_tms,
  input  logic tap_tdi,
  input  logic tap_trst_n,
  output logic tap_tdo,

  input  logic [71:0] scan_in,
  output logic [71:0] scan_out,
  input  logic scan_en,
  input  logic scan_mode
);

  // resets
  logic core_rst_sync_n;
  logic core_axi_hold_n;
  logic axi_rst_sync_n;

  smc_core_reset_sync u_core_reset (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .rst_port_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_sync_n),
    .axi_hold_n(core_axi_hold_n)
  );

  // local reset stage of the top's own core logic, matching the stage inside each tile,
  // so that the whole core domain takes the reset at the same edge
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_sync_n;
  end

  smc_reset_sync u_axi_reset (
    .clk(axi_clk),
    .rst_port_n(axi_rst_n),
    .scan_mode(scan_mode),
    .rst_n(axi_rst_sync_n)
  );

  // tile signals, tile t at the usual slice of each vector
  logic [TILES*QUADS-1:0] tile_qprobe_valid;
  logic [TILES*QUADS-1:0] tile_qprobe_ready;
  logic [TILES*QUADS*QPROBE_BITS-1:0] tile_qprobe_data;
  logic [TILES*QUADS-1:0] presp_valid;
  logic [QUADS*PRESP_BITS-1:0] presp_data;
  logic [TILES-1:0] slot_rsv_valid;
  logic [TILES*SLOT_BITS-1:0] slot_rsv_index;
  logic [TILES-1:0] slot_rel_valid;
  logic [TILES*SLOT_BITS-1:0] slot_rel_index;
  logic [TILES-1:0] slot_ret_valid;
  logic [TILES*SLOT_BITS-1:0] slot_ret_index;
  logic [TILES-1:0] slot_ret_ready;
  logic [TILES-1:0] slot_free_valid;
  logic [TILES*SLOT_BITS-1:0] slot_free_index;
  logic [TILES-1:0] tile_idle;
  logic [TILES-1:0] evt_probe;
  logic [TILES-1:0] evt_cresp;
  logic [TILES*QUADS-1:0] evt_resp_drop;
  logic [TILES-1:0] cresp_err_quadrant;
  logic [TILES-1:0] cresp_err_no_slot;
  logic [TILES-1:0] cresp_err_repeat;
  logic probe_hold;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    smc_tile u_tile (
      .core_clk(core_clk),
      .rst_n(core_rst_sync_n),
      .probe_valid(home_probe_valid[t]),
      .probe_ready(home_probe_ready[t]),
      .probe_data(home_probe_data[PROBE_BITS*t +: PROBE_BITS]),
      .cresp_valid(home_cresp_valid[t]),
      .cresp_data(home_cresp_data[CRESP_BITS*t +: CRESP_BITS]),
      .qprobe_valid(tile_qprobe_valid[QUADS*t +: QUADS]),
      .qprobe_ready(tile_qprobe_ready[QUADS*t +: QUADS]),
      .qprobe_data(tile_qprobe_data[QUADS*QPROBE_BITS*t +: QUADS*QPROBE_BITS]),
      .presp_valid(presp_valid[QUADS*t +: QUADS]),
      .presp_data(presp_data),
      .slot_rsv_valid(slot_rsv_valid[t]),
      .slot_rsv_index(slot_rsv_index[SLOT_BITS*t +: SLOT_BITS]),
      .slot_rel_valid(slot_rel_valid[t]),
      .slot_rel_index(slot_rel_index[SLOT_BITS*t +: SLOT_BITS]),
      .slot_ret_valid(slot_ret_valid[t]),
      .slot_ret_index(slot_ret_index[SLOT_BITS*t +: SLOT_BITS]),
      .slot_ret_ready(slot_ret_ready[t]),
      .slot_free_valid(slot_free_valid[t]),
      .slot_free_index(slot_free_index[SLOT_BITS*t +: SLOT_BITS]),
      .probe_hold(probe_hold),
      .tile_idle(tile_idle[t]),
      .evt_probe(evt_probe[t]),
      .evt_cresp(evt_cresp[t]),
      .evt_resp_drop(evt_resp_drop[QUADS*t +: QUADS]),
      .scan_en(scan_en),
      .scan_in(scan_in[8*t +: 8]),
      .scan_out(scan_out[8*t +: 8])
    );

    assign cresp_err_quadrant[t] = home_cresp_valid[t] && home_cresp_data[CRESP_BITS*t + 77];
    assign cresp_err_no_slot[t] = home_cresp_valid[t] && home_cresp_data[CRESP_BITS*t + 78];
    assign cresp_err_repeat[t] = home_cresp_valid[t] && home_cresp_data[CRESP_BITS*t + 79];
  end

  // quadrant links
  for (genvar q = 0; q < QUADS; q++) begin : g_link
    logic [TILES-1:0] link_valid;
    logic [TILES-1:0] link_ready;
    logic [TILES*QPROBE_BITS-1:0] link_data;

    for (genvar t = 0; t < TILES; t++) begin : g_from_tile
      assign link_valid[t] = tile_qprobe_valid[QUADS*t + q];
      assign link_data[QPROBE_BITS*t +: QPROBE_BITS] = tile_qprobe_data[QUADS*QPROBE_BITS*t + QPROBE_BITS*q +: QPROBE_BITS];
      assign tile_qprobe_ready[QUADS*t + q] = link_ready[t];
    end

    smc_link_arbiter u_link_arbiter (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .rst_sync_n(core_rst_sync_n),
      .tile_valid(link_valid),
      .tile_data(link_data),
      .tile_ready(link_ready),
      .quad_probe_valid(quad_probe_valid[q]),
      .quad_probe_data(quad_probe_data[QPROBE_BITS*q +: QPROBE_BITS]),
      .quad_probe_credit(quad_probe_credit[q])
    );
  end

  smc_resp_router u_resp_router (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .quad_resp_valid(quad_resp_valid),
    .quad_resp_data(quad_resp_data),
    .presp_valid(presp_valid),
    .presp_data(presp_data)
  );

  // data path and banks
  logic bist_owns_banks;
  logic bist_ce;
  logic bist_we;
  logic [5:0] bist_addr;
  logic bist_data;
  logic [7:0] bist_mismatch;
  logic datapath_idle;
  logic [QUADS-1:0] evt_beat_drop;
  logic [TILES-1:0] evt_line;

  smc_data_path u_data_path (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .rst_sync_n(core_rst_sync_n),
    .scan_en(scan_en),
    .quad_data_valid(quad_data_valid),
    .quad_data_data(quad_data_data),
    .quad_data_tag(quad_data_tag),
    .quad_data_credit(quad_data_credit),
    .slot_rsv_valid(slot_rsv_valid),
    .slot_rsv_index(slot_rsv_index),
    .slot_rel_valid(slot_rel_valid),
    .slot_rel_index(slot_rel_index),
    .slot_ret_valid(slot_ret_valid),
    .slot_ret_index(slot_ret_index),
    .slot_ret_ready(slot_ret_ready),
    .slot_free_valid(slot_free_valid),
    .slot_free_index(slot_free_index),
    .home_ret_valid(home_ret_valid),
    .home_ret_ready(home_ret_ready),
    .home_ret_data(home_ret_data),
    .bist_owns_banks(bist_owns_banks),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_mismatch(bist_mismatch),
    .datapath_idle(datapath_idle),
    .evt_beat_drop(evt_beat_drop),
    .evt_line(evt_line)
  );

  // memory test
  logic tap_bist_start;
  logic axi_bist_start;
  logic march_start;
  logic march_finish;
  logic [7:0] march_fail;
  logic all_tiles_idle;
  logic bist_draining;
  logic bist_testing;
  logic bist_busy;
  logic [7:0] result_fail;
  logic [7:0] result_bank_done;
  logic result_done;

  smc_mbist u_mbist (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .start(march_start),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_mismatch(bist_mismatch),
    .fail(march_fail),
    .finish(march_finish)
  );

  smc_bist_ctrl u_bist_ctrl (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .tap_start(tap_bist_start),
    .axi_start(axi_bist_start),
    .tile_idle(tile_idle),
    .datapath_idle(datapath_idle),
    .probe_hold(probe_hold),
    .bist_owns_banks(bist_owns_banks),
    .march_start(march_start),
    .march_finish(march_finish),
    .march_fail(march_fail),
    .all_tiles_idle(all_tiles_idle),
    .draining(bist_draining),
    .testing(bist_testing),
    .busy(bist_busy),
    .result_fail(result_fail),
    .result_bank_done(result_bank_done),
    .result_done(result_done)
  );

  smc_tap u_tap (
    .tck(tap_tck),
    .trst_n(tap_trst_n),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo),
    .bist_start(tap_bist_start),
    .bist_done(result_done),
    .bist_fail(result_fail),
    .bist_bank_done(result_bank_done)
  );

  // registers and counters
  logic [31:0] count_probes;
  logic [31:0] count_cresp;
  logic [31:0] count_resp_drop;
  logic [31:0] count_beat_drop;
  logic [31:0] count_lines;
  logic [4:0] error;
  logic [4:0] clear_count;
  logic [4:0] clear_error;

  smc_counters u_counters (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .evt_probe(evt_probe),
    .evt_cresp(evt_cresp),
    .evt_resp_drop(evt_resp_drop),
    .cresp_err_quadrant(cresp_err_quadrant),
    .cresp_err_no_slot(cresp_err_no_slot),
    .cresp_err_repeat(cresp_err_repeat),
    .evt_beat_drop(evt_beat_drop),
    .evt_line(evt_line),
    .clear_count(clear_count),
    .clear_error(clear_error),
    .count_probes(count_probes),
    .count_cresp(count_cresp),
    .count_resp_drop(count_resp_drop),
    .count_beat_drop(count_beat_drop),
    .count_lines(count_lines),
    .error(error)
  );

  smc_axi_regs #(
    .MERGE_ENTRIES(ENTRIES_PER_TILE)
  ) u_axi_regs (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_sync_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_hold_n(core_axi_hold_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .all_tiles_idle(all_tiles_idle),
    .draining(bist_draining),
    .testing(bist_testing),
    .busy(bist_busy),
    .result_fail(result_fail),
    .result_bank_done(result_bank_done),
    .result_done(result_done),
    .count_probes(count_probes),
    .count_cresp(count_cresp),
    .count_resp_drop(count_resp_drop),
    .count_beat_drop(count_beat_drop),
    .count_lines(count_lines),
    .error(error),
    .bist_start(axi_bist_start),
    .clear_count(clear_count),
    .clear_error(clear_error)
  );

  // the top's own chains are stitched into the netlist after placement
  assign scan_out[71:64] = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] unused_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_scan_in = scan_in[71:64];

  // the tile's scan modes take its reset input as held inactive
  reset_released_in_scan: assert property (@(posedge core_clk) scan_mode |-> core_rst_sync_n);

endmodule
