`timescale 1ns/1ps

module smc_top_tb;

  import smc_pkg::*;
  import smc_ref_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_CTRL = 12'h010;
  localparam logic [11:0] REG_BIST_STATUS = 12'h014;
  localparam logic [11:0] REG_ERR_STATUS = 12'h020;
  localparam logic [11:0] REG_CNT_PROBES = 12'h040;
  localparam logic [11:0] REG_CNT_CRESP = 12'h044;
  localparam logic [11:0] REG_CNT_RESP_DROP = 12'h048;
  localparam logic [11:0] REG_CNT_BEAT_DROP = 12'h04C;
  localparam logic [11:0] REG_CNT_LINES = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h534D_4301;
  localparam logic [31:0] IDCODE_VALUE = 32'h1534_3001;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int UNUSED_ENTRY = 63;
  localparam longint ADDRESS_SPREAD = 64'h9E_3779_B97F;
  // places for taken probes that have no entry yet, in each tile
  localparam int WAITING_PLACES = 24;

  // edge after the port's fall (and rise) at which each domain's reset acts (and ends)
  localparam int CORE_RESET_EDGE = 3;
  localparam int AXI_RESET_EDGE = 2;

  // clocks and resets
  real period_ns;
  real tck_half_ns;
  logic core_clk;
  logic axi_clk;
  logic tap_tck;
  logic core_rst_n;
  logic axi_rst_n;
  logic tap_trst_n;

  // engine ports
  logic [7:0] home_probe_valid;
  logic [7:0] home_probe_ready;
  logic [1023:0] home_probe_data;
  logic [7:0] home_cresp_valid;
  logic [767:0] home_cresp_data;
  logic [7:0] home_ret_valid;
  logic [7:0] home_ret_ready;
  logic [2047:0] home_ret_data;
  logic [3:0] quad_probe_valid;
  logic [319:0] quad_probe_data;
  logic [3:0] quad_probe_credit;
  logic [3:0] quad_resp_valid;
  logic [191:0] quad_resp_data;
  logic [3:0] quad_data_valid;
  logic [1023:0] quad_data_data;
  logic [35:0] quad_data_tag;
  logic [3:0] quad_data_credit;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;
  logic [71:0] scan_in;
  logic [71:0] scan_out;
  logic scan_en;
  logic scan_mode;

  smc_top dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .home_probe_valid(home_probe_valid),
    .home_probe_ready(home_probe_ready),
    .home_probe_data(home_probe_data),
    .home_cresp_valid(home_cresp_valid),
    .home_cresp_data(home_cresp_data),
    .home_ret_valid(home_ret_valid),
    .home_ret_ready(home_ret_ready),
    .home_ret_data(home_ret_data),
    .quad_probe_valid(quad_probe_valid),
    .quad_probe_data(quad_probe_data),
    .quad_probe_credit(quad_probe_credit),
    .quad_resp_valid(quad_resp_valid),
    .quad_resp_data(quad_resp_data),
    .quad_data_valid(quad_data_valid),
    .quad_data_data(quad_data_data),
    .quad_data_tag(quad_data_tag),
    .quad_data_credit(quad_data_credit),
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
    .tap_tck(tap_tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_trst_n(tap_trst_n),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  assign scan_in = '0;
  assign scan_en = 1'b0;

  // functional mode but in the capture-mode case of the core reset run
  initial scan_mode = 1'b0;

  // run state
  string test_name;
  int seed;
  smc_random rng;
  smc_ref_model model;
  int errors;
  int merge_entries;
  longint cycle;
  longint axi_cycle;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $error("run %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void check(string message);
    if (message != "")
      fail(message);
  endfunction

  // axi_clk rises with every other core_clk rising edge, and tck runs on its own
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    tap_tck = 1'b0;
    tck_half_ns = 20.0;
    #13.37;
    forever begin
      tap_tck = 1'b1;
      #(tck_half_ns);
      tap_tck = 1'b0;
      #(tck_half_ns);
    end
  end

  always @(posedge axi_clk)
    axi_cycle <= axi_cycle + 1;

  // home slices and quadrant meshes

  typedef struct {
    int dirty_quad;
    bit [3:0] error_quads;
    bit manual;
    bit [3:0] duplicate_quads;
    int duplicate_delay;
    int beat_min;
    int beat_max;
    bit early_beat;
  } intent_t;

  typedef struct {
    longint ready;
    beat_tag_t tag;
    logic [255:0] data;
  } pending_beat_t;

  typedef struct {
    int quad;
    qprobe_t qprobe;
    int handle;
    longint at_edge;
  } received_t;

  typedef struct {
    int quad;
    presp_t response;
    int handle;
    longint earliest;
  } copy_t;

  // traffic settings, changed by each run
  int round_trip;
  int resp_jitter;
  int credit_delay_min;
  int credit_delay_max;
  int ret_ready_pct;
  int gen_mode;
  bit [7:0] gen_slices;
  int gen_depth;
  int gen_load_pct;
  int gen_reserve_pct;
  int gen_dirty_pct;
  int gen_multi_pct;
  int gen_zero_pct;
  int gen_error_pct;
  int gen_duplicate_pct;
  int gen_early_beat_pct;
  int gen_beat_min;
  int gen_beat_max;
  longint gen_start;

  localparam int GEN_OFF = 0;
  localparam int GEN_RANDOM = 1;
  localparam int GEN_FLOOD = 2;
  localparam int GEN_PEAK = 3;
  localparam int GEN_STREAM = 4;

  // a copy that finds no detectable moment in this many cycles is not sent
  localparam int COPY_WAIT = 100;

  // home side
  probe_t home_queue [8][$];
  probe_t probe_drive [8];
  logic [7:0] probe_valid_q;
  logic [7:0] ret_ready_q;
  bit [7:0] home_pause;
  bit ret_bursty;
  int ret_burst_left [8];
  longint taken_edge [8];
  longint taken_count [8];
  int taken_handle [8];
  longint taken_at [int];
  int taken_slice [int];
  longint cresp_at [int];
  longint line_at [int];
  longint last_taken_edge;
  longint cresp_edge [8];
  logic [11:0] cresp_txn [8];
  longint address_counter;
  logic [11:0] txn_counter [8];
  intent_t intent [logic [39:0]];

  // quadrant side
  presp_t resp_at [4][longint];
  pending_beat_t beat_queue [4][$];
  longint credit_at [4][$];
  bit [3:0] credit_hold;
  int probe_outstanding [4];
  int beat_credits [4];
  received_t manual_rx [8][$];
  longint qprobe_edge [int];
  logic [3:0] resp_valid_q;
  logic [3:0] resp_copy_q;
  presp_t resp_drive [4];
  copy_t copy_queue [$];
  longint copies_same;
  longint copies_next;
  longint copies_withheld;
  logic [3:0] data_valid_q;
  logic [255:0] data_drive [4];
  beat_tag_t tag_drive [4];
  logic [3:0] probe_credit_q;
  longint last_credit_edge;
  longint credit_marker;
  longint first_credit_after;
  bit taken_log_on;
  longint taken_log [$];
  longint presented_log [8][$];

  // measurement
  longint window_start;
  longint window_end;
  longint window_probes;
  longint window_beats;
  longint last_activity_edge;
  longint planned_edge;

  // Workload offers. A probe or beat is overdue when it was offered more than its allowance ago
  // and has not yet reached the engine's ports. Of the window's offers the engine carried their
  // count less the growth in overdue ones from the window's start to its end, each taken one
  // allowance later, so a run that keeps within the allowances gives exactly 100%.
  localparam int PROBE_ALLOWANCE = 96;
  localparam int BEAT_ALLOWANCE = 224;
  int offer_pct;
  int beat_delay_max;
  longint probe_offer [logic [39:0]];
  longint beat_offer [logic [39:0]];
  int beats_owed [logic [39:0]];
  logic [39:0] line_probe [logic [7:0]];
  longint offered_probes;
  longint offered_beats;
  longint overdue_probes [2];
  longint overdue_beats [2];
  longint longest_probe_wait;
  longint longest_beat_wait;

  // beat and credit edges per link
  bit link_log_on;
  longint beat_log [4][$];
  longint credit_log [4][$];

  // partners drive nothing while the core reset port is low
  for (genvar s = 0; s < 8; s++) begin : g_home
    assign home_probe_valid[s] = probe_valid_q[s] & core_rst_n;
    assign home_probe_data[128*s +: 128] = probe_drive[s];
    assign home_ret_ready[s] = ret_ready_q[s] & core_rst_n;
  end

  for (genvar q = 0; q < 4; q++) begin : g_quad
    assign quad_resp_valid[q] = resp_valid_q[q] & core_rst_n;
    assign quad_resp_data[48*q +: 48] = resp_drive[q];
    assign quad_data_valid[q] = data_valid_q[q] & core_rst_n;
    assign quad_data_data[256*q +: 256] = data_drive[q];
    assign quad_data_tag[9*q +: 9] = tag_drive[q];
    assign quad_probe_credit[q] = probe_credit_q[q] & core_rst_n;
  end

  function automatic intent_t clean_intent();
    intent_t value;
    value.dirty_quad = -1;
    value.error_quads = '0;
    value.manual = 1'b0;
    value.duplicate_quads = '0;
    value.duplicate_delay = 0;
    value.beat_min = 0;
    value.beat_max = 0;
    value.early_beat = 1'b0;
    return value;
  endfunction

  function automatic logic [15:0] nonzero_sub_vector();
    logic [15:0] value;
    value = rng.word();
    if (value == 0)
      value = 16'h0001 << rng.range(0, 15);
    return value;
  endfunction

  function automatic logic [3:0] other_opcode(bit with_slot);
    if (with_slot)
      return 4'(rng.range(2, 5));
    case (rng.range(0, 3))
      0: return 4'd0;
      1: return 4'd1;
      default: return 4'(rng.range(6, 15));
    endcase
  endfunction

  // build a probe with a fresh address and txn_id, and record what the mesh does with it
  function automatic probe_t new_probe(int slice, logic [3:0] quads, logic [3:0] opcode, intent_t plan);
    probe_t probe;
    probe = '0;
    for (int q = 0; q < 4; q++)
      if (quads[q])
        probe.sharers[16*q +: 16] = nonzero_sub_vector();
    // an odd multiplier keeps the addresses distinct and sets their upper bits too
    probe.address = {3'(slice), 37'(address_counter * ADDRESS_SPREAD)};
    address_counter++;
    probe.txn_id = txn_counter[slice];
    txn_counter[slice]++;
    probe.opcode = opcode;
    probe.requester = 6'(rng.range(0, 63));
    intent[probe.address] = plan;
    return probe;
  endfunction

  function automatic probe_t random_probe(int slice);
    logic [3:0] quads;
    logic [3:0] opcode;
    bit with_slot;
    intent_t plan;
    int count;
    quads = '0;
    if (!rng.chance(gen_zero_pct)) begin
      count = rng.chance(gen_multi_pct) ? rng.range(2, 4) : 1;
      while ($countones(quads) < count)
        quads[rng.range(0, 3)] = 1'b1;
    end
    with_slot = rng.chance(gen_reserve_pct);
    opcode = other_opcode(with_slot);
    plan = clean_intent();
    plan.beat_min = gen_beat_min;
    plan.beat_max = gen_beat_max;
    if (quads != 0 && with_slot && rng.chance(gen_dirty_pct)) begin
      plan.dirty_quad = rng.range(0, 3);
      while (!quads[plan.dirty_quad])
        plan.dirty_quad = rng.range(0, 3);
    end
    for (int q = 0; q < 4; q++)
      if (quads[q] && rng.chance(gen_error_pct))
        plan.error_quads[q] = 1'b1;
    // a quadrant that sends a beat soon after the probe and then answers clean, so the
    // release must clear the written beat before the slot is used again
    if (quads != 0 && with_slot && plan.dirty_quad < 0 && rng.chance(gen_early_beat_pct))
      plan.early_beat = 1'b1;
    if (quads != 0 && rng.chance(gen_duplicate_pct)) begin
      plan.duplicate_quads = quads & 4'(rng.range(1, 15));
      plan.duplicate_delay = rng.range(1, 20);
    end
    return new_probe(slice, quads, opcode, plan);
  endfunction

  // probes each cycle, by the run's pattern
  function automatic void generate_probes(longint now);
    int group;
    longint step;
    int quad;
    int slice;
    bit dirty;
    intent_t plan;
    probe_t probe;
    case (gen_mode)
      GEN_RANDOM: begin
        for (int s = 0; s < 8; s++)
          if (gen_slices[s] && home_queue[s].size() < gen_depth && rng.chance(gen_load_pct))
            home_queue[s].push_back(random_probe(s));
      end
      GEN_FLOOD: begin
        for (int s = 0; s < 8; s++)
          if (gen_slices[s] && home_queue[s].size() < gen_depth)
            home_queue[s].push_back(new_probe(s, 4'b0001 << rng.range(0, 3), other_opcode(1'b0), clean_intent()));
      end
      GEN_PEAK: begin
        // slices 0-3 offer on even edges and 4-7 on odd ones, the four of an edge on four
        // different links, and every other probe of a slice is dirty, so that each link gets a
        // dirty probe every other edge. Below the peak each of these probes is offered or left out.
        if (now >= gen_start) begin
          group = int'((now - gen_start) % 2);
          step = (now - gen_start) / 2;
          for (int i = 0; i < 4; i++) begin
            slice = 4 * group + i;
            if (rng.chance(offer_pct)) begin
              quad = int'((i + step) % 4);
              dirty = ((i + step + group) % 2) == 0;
              plan = clean_intent();
              plan.beat_max = beat_delay_max;
              if (dirty)
                plan.dirty_quad = quad;
              probe = new_probe(slice, 4'b0001 << quad, dirty ? other_opcode(1'b1) : 4'(rng.range(0, 1)), plan);
              probe_offer[probe.address] = now;
              if (dirty) begin
                beat_offer[probe.address] = now;
                beats_owed[probe.address] = 2;
              end
              if (in_window(now)) begin
                offered_probes++;
                if (dirty)
                  offered_beats += 2;
              end
              home_queue[slice].push_back(probe);
            end
          end
        end
      end
      GEN_STREAM: begin
        // slice s offers a dirty-capable probe to quadrant s on every edge, answered by the run
        for (int s = 0; s < 4; s++) begin
          plan = clean_intent();
          plan.manual = 1'b1;
          if (home_queue[s].size() == 0)
            home_queue[s].push_back(new_probe(s, 4'b0001 << s, other_opcode(1'b1), plan));
        end
      end
      default: ;
    endcase
  endfunction

  // an edge that the partners have already planned is too late, whatever order the simulator
  // runs the processes of one edge in
  function automatic longint schedule_resp(int quad, presp_t response, longint at_edge);
    if (at_edge <= planned_edge)
      at_edge = planned_edge + 1;
    while (resp_at[quad].exists(at_edge))
      at_edge++;
    resp_at[quad][at_edge] = response;
    return at_edge;
  endfunction

  function automatic void schedule_beat(int quad, beat_tag_t tag, logic [255:0] data, longint ready);
    pending_beat_t beat;
    beat.ready = ready;
    beat.tag = tag;
    beat.data = data;
    beat_queue[quad].push_back(beat);
  endfunction

  // the quadrant takes a probe: credit back soon, response one round trip later
  function automatic void quadrant_receive(int quad, qprobe_t qprobe, int handle, longint now);
    longint target;
    longint at_edge;
    intent_t plan;
    presp_t response;
    beat_tag_t tag;
    received_t record;

    target = now + rng.range(credit_delay_min, credit_delay_max);
    if (credit_at[quad].size() > 0 && credit_at[quad][$] >= target)
      target = credit_at[quad][$] + 1;
    credit_at[quad].push_back(target);

    if (handle >= 0 && !qprobe_edge.exists(handle))
      qprobe_edge[handle] = now;

    plan = clean_intent();
    if (intent.exists(qprobe.address))
      plan = intent[qprobe.address];

    if (plan.manual) begin
      record.quad = quad;
      record.qprobe = qprobe;
      record.handle = handle;
      record.at_edge = now;
      manual_rx[qprobe.tile].push_back(record);
      return;
    end

    response = '0;
    response.tile = qprobe.tile;
    response.entry = qprobe.entry;
    response.generation = qprobe.generation;
    response.sub_vector = qprobe.sub_vector & 16'(rng.word());
    response.data = (plan.dirty_quad == quad);
    response.error = plan.error_quads[quad];
    at_edge = now + round_trip;
    if (resp_jitter > 0)
      at_edge += rng.range(0, resp_jitter);
    at_edge = schedule_resp(quad, response, at_edge);

    if (response.data) begin
      for (int b = 0; b < 2; b++) begin
        tag.tile = qprobe.tile;
        tag.slot = qprobe.slot;
        tag.beat = 1'(b);
        schedule_beat(quad, tag, rng.line_half(), at_edge + rng.range(plan.beat_min, plan.beat_max));
      end
    end

    // the copy waits until the engine is bound to drop it (see pick_copy)
    if (plan.duplicate_quads[quad]) begin
      copy_t copy;
      copy.quad = quad;
      copy.response = response;
      copy.handle = handle;
      copy.earliest = at_edge + plan.duplicate_delay;
      copy_queue.push_back(copy);
    end

    if (plan.early_beat && !plan.manual) begin
      plan.early_beat = 1'b0;
      intent[qprobe.address] = plan;
      tag.tile = qprobe.tile;
      tag.slot = qprobe.slot;
      tag.beat = 1'(rng.range(0, 1));
      schedule_beat(quad, tag, rng.line_half(), now + rng.range(1, 4));
    end
  endfunction

  // the first copy for a link that may go at this edge, or -1. The interface defines the drop of a
  // copy only while its entry is free or has been allocated once more, so a copy goes only while
  // its entry still holds the same allocation or visibly holds the next one.
  function automatic int pick_copy(int quad, longint at_edge);
    int i;
    i = 0;
    while (i < copy_queue.size()) begin
      if (copy_queue[i].quad == quad && copy_queue[i].earliest <= at_edge) begin
        if (model.copy_detectable(copy_queue[i].response.tile, copy_queue[i].handle, copy_queue[i].response))
          return i;
        if (at_edge > copy_queue[i].earliest + COPY_WAIT) begin
          copies_withheld++;
          copy_queue.delete(i);
          continue;
        end
      end
      i++;
    end
    return -1;
  endfunction

  function automatic void partner_reset();
    for (int s = 0; s < 8; s++)
      home_queue[s].delete();
    copy_queue.delete();
    for (int q = 0; q < 4; q++) begin
      resp_at[q].delete();
      beat_queue[q].delete();
      credit_at[q].delete();
      probe_outstanding[q] = 0;
      beat_credits[q] = LINK_BEATS;
    end
    for (int t = 0; t < 8; t++)
      manual_rx[t].delete();
    model.reset();
    probe_valid_q <= '0;
    ret_ready_q <= '0;
    resp_valid_q <= '0;
    resp_copy_q <= '0;
    data_valid_q <= '0;
    probe_credit_q <= '0;
  endfunction

  function automatic bit in_window(longint now);
    return now >= window_start && now < window_end;
  endfunction

  always @(posedge core_clk) begin : partners
    longint now;
    longint pick_ready;
    int pick;
    int handle;
    cresp_t cresp;
    qprobe_t qprobe;
    smc_txn txn;
    smc_line line;
    bit active;

    now = cycle;
    cycle <= cycle + 1;
    active = 1'b0;

    if (!core_rst_n) begin
      partner_reset();
    end else begin
      // combined responses, checked before this edge's responses so that an early one is caught
      for (int s = 0; s < 8; s++) begin
        if (home_cresp_valid[s]) begin
          cresp = home_cresp_data[96*s +: 96];
          txn = model.txn_for_cresp(s, cresp);
          if (txn != null)
            cresp_at[txn.handle] = now;
          check(model.cresp_seen(s, cresp));
          cresp_edge[s] = now;
          cresp_txn[s] = cresp.txn_id;
          active = 1'b1;
        end
      end

      // data return
      for (int s = 0; s < 8; s++) begin
        if (home_ret_valid[s] && ret_ready_q[s]) begin
          if (model.return_queue[s].size() != 0 && model.return_beat[s] == 1) begin
            line = model.return_queue[s][0];
            line_at[line.owner] = now;
          end
          check(model.return_beat_seen(s, home_ret_data[256*s +: 256]));
          active = 1'b1;
        end
      end

      // probes taken
      for (int s = 0; s < 8; s++) begin
        if (probe_valid_q[s] && home_probe_ready[s]) begin
          taken_handle[s] = model.probe_taken(s, probe_drive[s]);
          taken_at[taken_handle[s]] = now;
          taken_slice[taken_handle[s]] = s;
          taken_edge[s] = now;
          taken_count[s]++;
          last_taken_edge = now;
          if (taken_log_on)
            taken_log.push_back(now);
          active = 1'b1;
        end
        if (probe_valid_q[s] && taken_log_on)
          presented_log[s].push_back(now);
      end

      // quadrant probes, within the credits
      for (int q = 0; q < 4; q++) begin
        if (quad_probe_valid[q]) begin
          qprobe = quad_probe_data[80*q +: 80];
          probe_outstanding[q]++;
          if (probe_outstanding[q] > PROBE_CREDITS)
            fail($sformatf("link %0d: probe sent with %0d already outstanding", q, PROBE_CREDITS));
          check(model.qprobe_seen(qprobe.tile, q, qprobe, handle));
          quadrant_receive(q, qprobe, handle, now);
          if (in_window(now))
            window_probes++;
          active = 1'b1;
        end
        if (probe_credit_q[q]) begin
          probe_outstanding[q]--;
          active = 1'b1;
        end
        if (quad_data_credit[q]) begin
          beat_credits[q]++;
          last_credit_edge = now;
          if (credit_marker > 0 && now > credit_marker && first_credit_after == 0)
            first_credit_after = now;
          if (beat_credits[q] > LINK_BEATS)
            fail($sformatf("link %0d: beat credit returned with none owed", q));
          active = 1'b1;
        end
      end

      // what the quadrants sent at this edge
      for (int q = 0; q < 4; q++) begin
        if (resp_valid_q[q]) begin
          if (model.presp_sent(resp_drive[q].tile, q, resp_drive[q]) && resp_copy_q[q])
            fail($sformatf("link %0d: copy for tile %0d entry %0d merged", q, resp_drive[q].tile, resp_drive[q].entry));
          active = 1'b1;
        end
        if (data_valid_q[q]) begin
          void'(model.beat_sent(tag_drive[q], data_drive[q]));
          if (in_window(now))
            window_beats++;
          active = 1'b1;
        end
      end

      if (active)
        last_activity_edge = now;

      generate_probes(now);

      // home drive for the next edge, with valid held until the probe is taken
      for (int s = 0; s < 8; s++) begin
        if (probe_valid_q[s] && !home_probe_ready[s]) begin
          // a paused slice withdraws its probe, which the interface allows
          if (home_pause[s]) begin
            home_queue[s].push_front(probe_drive[s]);
            probe_valid_q[s] <= 1'b0;
          end else begin
            probe_valid_q[s] <= 1'b1;
          end
        end else if (home_queue[s].size() > 0 && !home_pause[s]) begin
          probe_drive[s] <= home_queue[s].pop_front();
          probe_valid_q[s] <= 1'b1;
        end else begin
          probe_valid_q[s] <= 1'b0;
        end
        // the home holds ready for random stretches, or draws it anew each cycle
        if (ret_burst_left[s] > 0) begin
          ret_burst_left[s]--;
        end else if (ret_bursty) begin
          ret_burst_left[s] = rng.range(1, 24);
          ret_ready_q[s] <= rng.chance(ret_ready_pct);
        end else begin
          ret_ready_q[s] <= rng.chance(ret_ready_pct);
        end
      end

      // quadrant drive for the next edge
      planned_edge = now + 1;
      for (int q = 0; q < 4; q++) begin
        pick = resp_at[q].exists(now + 1) ? -1 : pick_copy(q, now + 1);
        if (resp_at[q].exists(now + 1)) begin
          resp_drive[q] <= resp_at[q][now + 1];
          resp_valid_q[q] <= 1'b1;
          resp_copy_q[q] <= 1'b0;
          resp_at[q].delete(now + 1);
        end else if (pick >= 0) begin
          resp_drive[q] <= copy_queue[pick].response;
          resp_valid_q[q] <= 1'b1;
          resp_copy_q[q] <= 1'b1;
          txn = model.entry_owner[copy_queue[pick].response.tile][copy_queue[pick].response.entry];
          if (txn != null && txn.handle == copy_queue[pick].handle)
            copies_same++;
          else
            copies_next++;
          copy_queue.delete(pick);
        end else begin
          resp_valid_q[q] <= 1'b0;
          resp_copy_q[q] <= 1'b0;
        end

        if (!credit_hold[q] && credit_at[q].size() > 0 && credit_at[q][0] <= now + 1) begin
          void'(credit_at[q].pop_front());
          probe_credit_q[q] <= 1'b1;
        end else begin
          probe_credit_q[q] <= 1'b0;
        end

        pick = -1;
        pick_ready = 0;
        foreach (beat_queue[q][i]) begin
          if (beat_queue[q][i].ready <= now + 1 && (pick < 0 || beat_queue[q][i].ready < pick_ready)) begin
            pick = i;
            pick_ready = beat_queue[q][i].ready;
          end
        end
        if (pick >= 0 && beat_credits[q] > 0) begin
          data_drive[q] <= beat_queue[q][pick].data;
          tag_drive[q] <= beat_queue[q][pick].tag;
          data_valid_q[q] <= 1'b1;
          beat_credits[q]--;
          beat_queue[q].delete(pick);
        end else begin
          data_valid_q[q] <= 1'b0;
        end
      end
    end
  end

  // reset checks: no transfer from the edge after the reset acts up to the edge that releases it

  int core_low_edges;
  int core_high_edges;
  int axi_low_edges;
  int axi_high_edges;
  longint core_release_edge;
  longint axi_release_edge;

  always @(posedge core_clk) begin : core_reset_check
    bit check_now;
    check_now = 1'b0;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      check_now = core_low_edges > CORE_RESET_EDGE;
    end else if (core_low_edges > 0) begin
      core_high_edges++;
      check_now = core_low_edges >= CORE_RESET_EDGE;
      if (core_high_edges == CORE_RESET_EDGE) begin
        core_release_edge = cycle;
        core_low_edges = 0;
      end
    end
    if (check_now && !scan_mode && (home_probe_ready != 0 || home_cresp_valid != 0 || home_ret_valid != 0 ||
                      quad_probe_valid != 0 || quad_data_credit != 0))
      fail($sformatf("core reset: output high at edge %0d, %0d edges after the fall and %0d after the rise (ready %h cresp %h ret %h qprobe %h credit %h)",
                     cycle, core_low_edges, core_high_edges, home_probe_ready, home_cresp_valid, home_ret_valid,
                     quad_probe_valid, quad_data_credit));
  end

  always @(posedge axi_clk) begin : axi_reset_check
    bit check_now;
    check_now = 1'b0;
    if (!axi_rst_n) begin
      axi_low_edges++;
      axi_high_edges = 0;
      check_now = axi_low_edges > AXI_RESET_EDGE;
    end else if (axi_low_edges > 0) begin
      axi_high_edges++;
      check_now = axi_low_edges >= AXI_RESET_EDGE;
      if (axi_high_edges == AXI_RESET_EDGE) begin
        axi_release_edge = axi_cycle;
        axi_low_edges = 0;
      end
    end
    if (check_now && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
      fail($sformatf("AXI reset: output high at axi edge %0d, %0d edges after the fall and %0d after the rise (aw %b w %b b %b ar %b r %b)",
                     axi_cycle, axi_low_edges, axi_high_edges, s_axi_awready, s_axi_wready, s_axi_bvalid,
                     s_axi_arready, s_axi_rvalid));
  end

  // background AXI4-Lite traffic on
  bit axi_traffic_on;

  // AXI4-Lite during a core reset of n >= 3 low edges, counting E1 as the first edge after the fall:
  // a transfer may come at E1 to Ed (E3) and again from the edge after Rd (E(n+3), that is R3), and
  // none at E4 to Rd. E4 is the first axi_clk edge after E2 when E3 is not an axi_clk edge.
  int core_run_low;
  int core_last_run;
  int core_edges_since_fall;
  bit axi_held_in_core_reset;

  always @(posedge core_clk) begin : core_reset_window
    if (!core_rst_n) begin
      if (core_run_low == 0)
        core_edges_since_fall = 0;
      core_run_low++;
      core_edges_since_fall++;
      axi_held_in_core_reset = core_edges_since_fall > CORE_RESET_EDGE;
    end else begin
      if (core_run_low > 0)
        core_last_run = core_run_low;
      core_run_low = 0;
      core_edges_since_fall++;
      axi_held_in_core_reset = core_last_run >= CORE_RESET_EDGE && core_edges_since_fall > CORE_RESET_EDGE &&
                               core_edges_since_fall <= core_last_run + CORE_RESET_EDGE;
    end
  end

  always @(posedge axi_clk) begin : axi_core_reset_check
    bit [2:0] taken;
    taken = {s_axi_awvalid && s_axi_awready, s_axi_wvalid && s_axi_wready, s_axi_arvalid && s_axi_arready};
    // the window is that of this edge once the core block has seen it
    #(period_ns / 8.0);
    if (taken != 0 && axi_held_in_core_reset && !scan_mode && axi_rst_n) begin
      if (core_run_low > 0)
        fail($sformatf("AXI: transfer (aw, w, ar %b) at E%0d of a core reset still low, edge %0d",
                       taken, core_edges_since_fall, cycle - 1));
      else
        fail($sformatf("AXI: transfer (aw, w, ar %b) at R%0d of a core reset of %0d low edges, edge %0d",
                       taken, core_edges_since_fall - core_last_run, core_last_run, cycle - 1));
    end
  end

  // AXI4-Lite master, one request at a time

  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strobe;
    int id;
  } axi_request_t;

  axi_request_t axi_requests [$];
  axi_request_t axi_current;
  int axi_next_id;
  int axi_state;
  bit axi_aw_done;
  bit axi_w_done;
  int axi_ready_pct;
  int axi_skew_max;
  bit axi_data_late;
  bit axi_address_late;
  int axi_aw_wait;
  int axi_w_wait;
  logic [31:0] axi_result_data [int];
  bit axi_result_ok [int];
  longint axi_result_edge [int];
  longint axi_result_core_edge [int];
  longint axi_start_edge [int];
  realtime axi_start_time [int];
  logic axi_awvalid_q;
  logic axi_wvalid_q;
  logic axi_arvalid_q;
  logic axi_bready_q;
  logic axi_rready_q;
  logic [11:0] axi_awaddr_q;
  logic [31:0] axi_wdata_q;
  logic [3:0] axi_wstrb_q;
  logic [11:0] axi_araddr_q;

  assign s_axi_awvalid = axi_awvalid_q & axi_rst_n;
  assign s_axi_wvalid = axi_wvalid_q & axi_rst_n;
  assign s_axi_arvalid = axi_arvalid_q & axi_rst_n;
  assign s_axi_bready = axi_bready_q & axi_rst_n;
  assign s_axi_rready = axi_rready_q & axi_rst_n;
  assign s_axi_awaddr = axi_awaddr_q;
  assign s_axi_wdata = axi_wdata_q;
  assign s_axi_wstrb = axi_wstrb_q;
  assign s_axi_araddr = axi_araddr_q;
  assign s_axi_awprot = 3'b000;
  assign s_axi_arprot = 3'b000;

  localparam int AXI_IDLE = 0;
  localparam int AXI_WRITE = 1;
  localparam int AXI_READ = 2;

  always @(posedge axi_clk) begin : axi_master
    if (!axi_rst_n) begin
      // the request in progress is lost with the slave's reset
      if (axi_state != AXI_IDLE) begin
        axi_result_ok[axi_current.id] = 1'b0;
        axi_result_data[axi_current.id] = '0;
      end
      axi_requests.delete();
      axi_state = AXI_IDLE;
      axi_awvalid_q <= 1'b0;
      axi_wvalid_q <= 1'b0;
      axi_arvalid_q <= 1'b0;
      axi_bready_q <= 1'b0;
      axi_rready_q <= 1'b0;
    end else begin
      case (axi_state)
        AXI_WRITE: begin
          if (s_axi_bvalid && !(axi_aw_done && axi_w_done))
            fail("AXI: write response before the address and data were taken");
          // bvalid rose at the axi edge before this one, and the write acts at the core edge after that
          if (s_axi_bvalid && !axi_start_edge.exists(axi_current.id)) begin
            axi_start_edge[axi_current.id] = cycle - 1;
            axi_start_time[axi_current.id] = $realtime - period_ns;
          end
          // once taken, the address and data give way to their inverses
          if (axi_awvalid_q && s_axi_awready) begin
            axi_aw_done = 1'b1;
            axi_awvalid_q <= 1'b0;
            axi_awaddr_q <= ~axi_current.addr;
            axi_result_edge[axi_current.id] = axi_cycle;
            axi_result_core_edge[axi_current.id] = cycle;
          end
          if (axi_wvalid_q && s_axi_wready) begin
            axi_w_done = 1'b1;
            axi_wvalid_q <= 1'b0;
            axi_wdata_q <= ~axi_current.data;
            axi_wstrb_q <= ~axi_current.strobe;
          end
          // address or data held back for a few cycles, with other values on the bus meanwhile
          if (axi_aw_wait > 0) begin
            axi_aw_wait--;
            if (axi_aw_wait == 0) begin
              axi_awvalid_q <= 1'b1;
              axi_awaddr_q <= axi_current.addr;
            end
          end
          if (axi_w_wait > 0) begin
            axi_w_wait--;
            if (axi_w_wait == 0) begin
              axi_wvalid_q <= 1'b1;
              axi_wdata_q <= axi_current.data;
              axi_wstrb_q <= axi_current.strobe;
            end
          end
          if (s_axi_bvalid && axi_bready_q) begin
            if (s_axi_bresp != 2'b00)
              fail($sformatf("AXI: write to %03h answered %0d", axi_current.addr, s_axi_bresp));
            axi_result_ok[axi_current.id] = 1'b1;
            axi_result_data[axi_current.id] = '0;
            axi_state = AXI_IDLE;
          end
          axi_bready_q <= rng.chance(axi_ready_pct);
        end
        AXI_READ: begin
          if (s_axi_rvalid && axi_arvalid_q && !s_axi_arready)
            fail("AXI: read data before the address was taken");
          if (axi_arvalid_q && s_axi_arready) begin
            axi_arvalid_q <= 1'b0;
            axi_result_edge[axi_current.id] = axi_cycle;
            axi_result_core_edge[axi_current.id] = cycle;
          end
          if (s_axi_rvalid && axi_rready_q) begin
            if (s_axi_rresp != 2'b00)
              fail($sformatf("AXI: read of %03h answered %0d", axi_current.addr, s_axi_rresp));
            axi_result_ok[axi_current.id] = 1'b1;
            axi_result_data[axi_current.id] = s_axi_rdata;
            axi_state = AXI_IDLE;
          end
          axi_rready_q <= rng.chance(axi_ready_pct);
        end
        default: ;
      endcase

      if (axi_state == AXI_IDLE) begin
        axi_bready_q <= 1'b0;
        axi_rready_q <= 1'b0;
        if (axi_requests.size() > 0) begin
          axi_current = axi_requests.pop_front();
          if (axi_current.write) begin
            axi_aw_wait = axi_address_late ? 3 : rng.range(0, axi_skew_max);
            axi_w_wait = axi_data_late ? 3 : rng.range(0, axi_skew_max);
            axi_awvalid_q <= (axi_aw_wait == 0);
            axi_wvalid_q <= (axi_w_wait == 0);
            axi_awaddr_q <= (axi_aw_wait == 0) ? axi_current.addr : ~axi_current.addr;
            axi_wdata_q <= (axi_w_wait == 0) ? axi_current.data : ~axi_current.data;
            axi_wstrb_q <= (axi_w_wait == 0) ? axi_current.strobe : ~axi_current.strobe;
            axi_bready_q <= rng.chance(axi_ready_pct);
            axi_aw_done = 1'b0;
            axi_w_done = 1'b0;
            axi_state = AXI_WRITE;
          end else begin
            axi_arvalid_q <= 1'b1;
            axi_araddr_q <= axi_current.addr;
            axi_rready_q <= rng.chance(axi_ready_pct);
            axi_state = AXI_READ;
          end
        end
      end
    end
  end

  function automatic int axi_push(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
    axi_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.strobe = strobe;
    request.id = axi_next_id++;
    axi_requests.push_back(request);
    return request.id;
  endfunction

  task automatic axi_wait(int id, output logic [31:0] data, output bit ok);
    while (!axi_result_ok.exists(id))
      @(posedge axi_clk);
    data = axi_result_data[id];
    ok = axi_result_ok[id];
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    bit ok;
    axi_wait(axi_push(1'b0, addr, '0, 4'hF), data, ok);
    if (!ok)
      fail($sformatf("AXI: read of %03h got no answer", addr));
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    axi_wait(axi_push(1'b1, addr, data, 4'hF), unused, ok);
    if (!ok)
      fail($sformatf("AXI: write to %03h got no answer", addr));
  endtask

  task automatic axi_write_strobe(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] unused;
    bit ok;
    axi_wait(axi_push(1'b1, addr, data, strobe), unused, ok);
    if (!ok)
      fail($sformatf("AXI: write to %03h got no answer", addr));
  endtask

  task automatic axi_expect(logic [11:0] addr, logic [31:0] want, string what);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== want)
      fail($sformatf("%s: read %08h, expected %08h", what, data, want));
  endtask

  // JTAG driver: TMS and TDI change on the falling edge, TDO is taken on the rising one

  bit jtag_abort;
  int capture_start_id;
  event jtag_update_edge;

  task automatic tck_step(bit tms, bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  // tdo is 0 outside the shift states
  task automatic tck_idle_step(bit tms);
    bit tdo;
    tck_step(tms, 1'b0, tdo);
    if (tdo !== 1'b0 && tap_trst_n)
      fail("TAP: tdo high outside Shift-IR and Shift-DR");
  endtask

  task automatic jtag_ir(logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tck_idle_step(1'b1);
    tck_idle_step(1'b1);
    tck_idle_step(1'b0);
    tck_idle_step(1'b0);
    for (int i = 0; i < 4; i++) begin
      tck_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tck_idle_step(1'b1);
    tck_idle_step(1'b0);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic jtag_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    tck_idle_step(1'b1);
    tck_idle_step(1'b0);
    tck_idle_step(1'b0);
    for (int i = 0; i < length; i++) begin
      if (jtag_abort)
        return;
      tck_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tck_idle_step(1'b1);
    -> jtag_update_edge;
    tck_idle_step(1'b0);
  endtask

  // a data scan that stops in Pause-DR after pause_at bits and goes on through Exit2-DR
  task automatic jtag_dr_paused(int length, int pause_at, logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    tck_idle_step(1'b1);
    tck_idle_step(1'b0);
    tck_idle_step(1'b0);
    for (int i = 0; i < length; i++) begin
      tck_step(i == pause_at - 1 || i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == pause_at - 1) begin
        tck_idle_step(1'b0);
        tck_idle_step(1'b0);
        tck_idle_step(1'b0);
        tck_idle_step(1'b1);
        tck_idle_step(1'b0);
      end
    end
    tck_idle_step(1'b1);
    tck_idle_step(1'b0);
  endtask

  // an instruction scan with a pause after two bits
  task automatic jtag_ir_paused(logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tck_idle_step(1'b1);
    tck_idle_step(1'b1);
    tck_idle_step(1'b0);
    tck_idle_step(1'b0);
    for (int i = 0; i < 4; i++) begin
      tck_step(i == 1 || i == 3, code[i], tdo);
      captured[i] = tdo;
      if (i == 1) begin
        tck_idle_step(1'b0);
        tck_idle_step(1'b0);
        tck_idle_step(1'b1);
        tck_idle_step(1'b0);
      end
    end
    tck_idle_step(1'b1);
    tck_idle_step(1'b0);
  endtask

  // Capture straight to Exit1 and Update, with no shift
  task automatic jtag_capture_only(bit instruction);
    tck_idle_step(1'b1);
    if (instruction)
      tck_idle_step(1'b1);
    tck_idle_step(1'b0);
    tck_idle_step(1'b1);
    tck_idle_step(1'b1);
    tck_idle_step(1'b0);
  endtask

  task automatic jtag_select(logic [3:0] code);
    logic [3:0] captured;
    jtag_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("TAP: Capture-IR gave %b, expected 0001", captured));
  endtask

  task automatic jtag_idcode(string when);
    logic [63:0] value;
    jtag_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("TAP: IDCODE %s read %08h", when, value[31:0]));
  endtask

  // TRST low for a while, then release in the low phase of tck; the first rising edge after
  // release already moves the TAP to Run-Test/Idle
  task automatic jtag_trst(real low_ns, real release_offset_ns);
    tap_tms = 1'b0;
    tap_trst_n = 1'b0;
    #(low_ns);
    @(negedge tap_tck);
    #(release_offset_ns);
    tap_trst_n = 1'b1;
    @(posedge tap_tck);
  endtask

  task automatic jtag_bist_status(output logic [16:0] status);
    logic [63:0] value;
    jtag_dr(17, 64'h0, value);
    status = value[16:0];
    check_bist_capture(status);
  endtask

  // the per-bank bits read 0 unless the captured done is 1
  function automatic void check_bist_capture(logic [16:0] status);
    if (!status[0] && status[16:1] !== 16'h0)
      fail($sformatf("TAP: BIST_STATUS %05h has results with done 0", status));
  endfunction

  // BIST_STATUS captured half a tck period after an AXI start is pushed, so that the start
  // reaches the core just before the capture edge
  task automatic jtag_capture_after_start(output logic [16:0] status, output realtime capture_time,
                                          output int id);
    bit tdo;
    tck_idle_step(1'b1);
    tck_idle_step(1'b0);
    @(negedge tap_tck);
    tap_tms = 1'b0;
    id = axi_push(1'b1, REG_BIST_CTRL, 32'h1, 4'hF);
    capture_start_id = id;
    @(posedge tap_tck);
    capture_time = $realtime;
    for (int i = 0; i < 17; i++) begin
      tck_step(i == 16, 1'b0, tdo);
      status[i] = tdo;
    end
    tck_idle_step(1'b1);
    tck_idle_step(1'b0);
  endtask

  // common steps of the runs

  // step to a quarter cycle after the next core edge, where the bench's tables can change safely
  task automatic step(int count = 1);
    repeat (count)
      @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  function automatic bit bench_idle();
    if (!model.idle())
      return 1'b0;
    for (int s = 0; s < 8; s++)
      if (home_queue[s].size() != 0 || probe_valid_q[s])
        return 1'b0;
    for (int q = 0; q < 4; q++)
      if (resp_at[q].num() != 0 || beat_queue[q].size() != 0 || beat_credits[q] != LINK_BEATS)
        return 1'b0;
    return copy_queue.size() == 0;
  endfunction

  // wait until every probe has its answer and the ports have been quiet for a while
  task automatic drain(int limit = 20000);
    longint start;
    start = cycle;
    while (!(bench_idle() && cycle - last_activity_edge > 24)) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("drain: still busy after %0d cycles (model idle %0b)", limit, model.idle()));
        for (int t = 0; t < 8; t++)
          if (!model.tile_idle(t))
            $display("  tile %0d: %0d probes outstanding, %0d lines owed", t, model.outstanding(t), model.lines_owed(t));
        for (int q = 0; q < 4; q++)
          $display("  link %0d: %0d responses and %0d beats to send, %0d beat credits", q, resp_at[q].num(),
                   beat_queue[q].size(), beat_credits[q]);
        for (int s = 0; s < 8; s++)
          if (home_queue[s].size() != 0 || probe_valid_q[s])
            $display("  slice %0d: %0d probes queued, valid %b", s, home_queue[s].size(), probe_valid_q[s]);
        return;
      end
    end
  endtask

  task automatic check_registers(string when, bit expect_idle = 1'b1);
    $display("[%0t] %s: probes %0d, combined responses %0d, responses dropped %0d, beats dropped %0d, lines %0d, errors %b",
             $time, when, model.probes, model.cresps, model.resp_drops, model.beat_drops, model.lines, model.err_status);
    axi_expect(REG_CNT_PROBES, 32'(model.probes), {when, ": CNT_PROBES"});
    axi_expect(REG_CNT_CRESP, 32'(model.cresps), {when, ": CNT_CRESP"});
    axi_expect(REG_CNT_RESP_DROP, 32'(model.resp_drops), {when, ": CNT_RESP_DROP"});
    axi_expect(REG_CNT_BEAT_DROP, 32'(model.beat_drops), {when, ": CNT_BEAT_DROP"});
    axi_expect(REG_CNT_LINES, 32'(model.lines), {when, ": CNT_LINES"});
    axi_expect(REG_ERR_STATUS, 32'(model.err_status), {when, ": ERR_STATUS"});
    if (expect_idle)
      axi_expect(REG_STATUS, 32'h1, {when, ": STATUS"});
  endtask

  task automatic clear_registers();
    axi_write(REG_CNT_PROBES, '0);
    axi_write(REG_CNT_CRESP, '0);
    axi_write(REG_CNT_RESP_DROP, '0);
    axi_write(REG_CNT_BEAT_DROP, '0);
    axi_write(REG_CNT_LINES, '0);
    axi_write(REG_ERR_STATUS, 32'h1F);
    model.clear_counters();
    model.err_status = '0;
  endtask

  task automatic set_traffic(int load, int reserve, int dirty, int multi, int beat_max);
    gen_load_pct = load;
    gen_reserve_pct = reserve;
    gen_dirty_pct = dirty;
    gen_multi_pct = multi;
    gen_beat_min = 0;
    gen_beat_max = beat_max;
    gen_zero_pct = 3;
    gen_error_pct = 3;
    gen_duplicate_pct = 0;
    gen_early_beat_pct = 0;
    gen_depth = 2;
    gen_slices = 8'hFF;
  endtask

  // a response for a merge entry that no tile ever has, so it is dropped whatever the traffic
  task automatic inject_unused_entry_resp(int quad, int tile);
    presp_t response;
    response = '0;
    response.tile = 3'(tile);
    response.entry = 6'(UNUSED_ENTRY);
    response.generation = 1'(rng.range(0, 1));
    response.sub_vector = 16'(rng.word());
    response.data = 1'(rng.range(0, 1));
    void'(schedule_resp(quad, response, cycle + 1));
  endtask

  // time within a core cycle for a reset edge: just after a clock edge, or anywhere inside
  task automatic reset_moment();
    @(posedge core_clk);
    if (rng.chance(30))
      #0.001;
    else
      #(period_ns * real'(rng.range(5, 95)) / 100.0);
  endtask

  task automatic axi_reset_moment();
    @(posedge axi_clk);
    if (rng.chance(30))
      #0.001;
    else
      #(2.0 * period_ns * real'(rng.range(5, 95)) / 100.0);
  endtask

  task automatic bist_wait_done(string when, int limit_cycles = 6000);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      axi_read(REG_BIST_STATUS, status);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: BIST not done after %0d cycles, BIST_STATUS %08h", when, limit_cycles, status));
        return;
      end
    end while (!status[16]);
    if (status !== 32'h0001_FF00)
      fail($sformatf("%s: BIST_STATUS %08h at the end of a run, expected 0001ff00", when, status));
  endtask

  task automatic start_run();
    longint unsigned total;
    logic [31:0] value;
    axi_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %08h", value));
    axi_read(REG_CONFIG, value);
    merge_entries = int'(value[5:0]);
    if (value[31:6] !== 26'h0002_014)
      fail($sformatf("CONFIG reads %08h", value));
    if (merge_entries < 24 || merge_entries > 56)
      fail($sformatf("CONFIG gives %0d merge entries", merge_entries));
    model.merge_entries = merge_entries;
  endtask

  // runs

  function automatic longint overdue_probe_count(longint limit);
    longint count;
    count = 0;
    foreach (probe_offer[address])
      if (probe_offer[address] < limit)
        count++;
    return count;
  endfunction

  function automatic longint overdue_beat_count(longint limit);
    longint count;
    count = 0;
    foreach (beat_offer[address])
      if (beat_offer[address] < limit)
        count += beats_owed[address];
    return count;
  endfunction

  // workload arrivals and link logs
  always @(posedge core_clk) begin : carried_monitor
    qprobe_t qprobe;
    beat_tag_t tag;
    logic [7:0] line;
    logic [39:0] address;
    if (core_rst_n) begin
      for (int q = 0; q < 4; q++) begin
        if (quad_probe_valid[q]) begin
          qprobe = quad_probe_data[80*q +: 80];
          if (probe_offer.exists(qprobe.address)) begin
            if (in_window(probe_offer[qprobe.address]) && cycle - probe_offer[qprobe.address] > longest_probe_wait)
              longest_probe_wait = cycle - probe_offer[qprobe.address];
            probe_offer.delete(qprobe.address);
            if (beat_offer.exists(qprobe.address))
              line_probe[{qprobe.tile, qprobe.slot}] = qprobe.address;
          end
        end
        if (quad_data_valid[q]) begin
          tag = quad_data_tag[9*q +: 9];
          line = {tag.tile, tag.slot};
          if (line_probe.exists(line)) begin
            address = line_probe[line];
            if (in_window(beat_offer[address]) && cycle - beat_offer[address] > longest_beat_wait)
              longest_beat_wait = cycle - beat_offer[address];
            beats_owed[address]--;
            if (beats_owed[address] == 0) begin
              beats_owed.delete(address);
              beat_offer.delete(address);
              line_probe.delete(line);
            end
          end
        end
        if (link_log_on && quad_data_valid[q])
          beat_log[q].push_back(cycle);
        if (link_log_on && quad_data_credit[q])
          credit_log[q].push_back(cycle);
      end

      if (cycle == window_start + PROBE_ALLOWANCE)
        overdue_probes[0] = overdue_probe_count(window_start);
      if (cycle == window_end + PROBE_ALLOWANCE)
        overdue_probes[1] = overdue_probe_count(window_end);
      if (cycle == window_start + BEAT_ALLOWANCE)
        overdue_beats[0] = overdue_beat_count(window_start);
      if (cycle == window_end + BEAT_ALLOWANCE)
        overdue_beats[1] = overdue_beat_count(window_end);
    end
  end

  localparam int PEAK_WARM_UP = 400;
  localparam int PEAK_WINDOW = 2000;

  function automatic int slots_held(int tile);
    int count;
    count = 0;
    for (int k = 0; k < SLOTS; k++)
      if (!model.slot_free(tile, k))
        count++;
    return count;
  endfunction

  // The peak workload, or a share of it with later beats (+offer_pct, +beat_delay_max). The window
  // opens once the slots are in steady use, and the traffic goes on through the allowance after it.
  task automatic run_workload();
    string name;
    int fewest;
    real mean;
    int returned [8];
    longint carried_probes;
    longint carried_beats;

    offer_pct = 100;
    beat_delay_max = 1;
    void'($value$plusargs("offer_pct=%d", offer_pct));
    void'($value$plusargs("beat_delay_max=%d", beat_delay_max));
    name = (offer_pct == 100 && beat_delay_max == 1) ? "peak" : $sformatf("load%0d", offer_pct);
    ret_ready_pct = 100;
    credit_delay_min = 1;
    credit_delay_max = 4;
    step();
    gen_start = cycle;
    window_start = cycle + PEAK_WARM_UP;
    window_end = window_start + PEAK_WINDOW;
    gen_mode = GEN_PEAK;
    step(PEAK_WARM_UP);

    // slots are in steady use once every slice has had a line back and so freed its slot
    fewest = SLOTS;
    mean = 0.0;
    returned = '{default: 0};
    foreach (line_at[handle])
      returned[taken_slice[handle]]++;
    for (int t = 0; t < 8; t++) begin
      if (slots_held(t) < fewest)
        fewest = slots_held(t);
      mean += real'(slots_held(t)) / 8.0;
      if (returned[t] == 0)
        fail($sformatf("slice %0d had no line back when the window opened, so its slots were still filling", t));
    end
    $display("[%0t] window opens at edge %0d with %0d to %0.1f slots held per tile on average", $time,
             window_start, fewest, mean);
    $display("FIGURE %s_start_slots %0.1f", name, mean);

    step(PEAK_WINDOW + BEAT_ALLOWANCE);
    gen_mode = GEN_OFF;
    drain();
    carried_probes = offered_probes - (overdue_probes[1] - overdue_probes[0]);
    carried_beats = offered_beats - (overdue_beats[1] - overdue_beats[0]);
    $display("[%0t] window of %0d edges: %0d probes and %0d beats offered, %0d and %0d carried, overdue probes %0d then %0d, beats %0d then %0d",
             $time, PEAK_WINDOW, offered_probes, offered_beats, carried_probes, carried_beats, overdue_probes[0],
             overdue_probes[1], overdue_beats[0], overdue_beats[1]);
    $display("[%0t] longest wait from the offer of a window probe to its quadrant probe %0d edges, and to its last beat %0d",
             $time, longest_probe_wait, longest_beat_wait);
    $display("FIGURE %s_probe_pct %0.2f", name, 100.0 * real'(carried_probes) / real'(offered_probes));
    $display("FIGURE %s_beat_pct %0.2f", name, 100.0 * real'(carried_beats) / real'(offered_beats));
    $display("FIGURE merge_entries %0d", merge_entries);
    check_registers("after the workload");
  endtask

  task automatic run_throughput();
    int window;
    window = 2000;
    ret_ready_pct = 100;
    credit_delay_min = 1;
    credit_delay_max = 2;
    gen_depth = 2;
    gen_slices = 8'hFF;
    gen_mode = GEN_FLOOD;
    window_start = cycle + 400;
    window_end = window_start + window;
    step(400 + window);
    gen_mode = GEN_OFF;
    drain();
    $display("FIGURE link_probe_pct %0.2f", 100.0 * real'(window_probes) / real'(4 * window));
    $display("FIGURE merge_entries %0d", merge_entries);
    check_registers("after the throughput run");
  endtask

  // bank order and drain rate of the data path

  localparam real DRAIN_RATE_MIN = 0.90;
  localparam int HELD_LINE_SLACK = 4;

  function automatic void offer_line(int slice, int quad);
    intent_t plan;
    plan = clean_intent();
    plan.manual = 1'b1;
    home_queue[slice].push_back(new_probe(slice, 4'b0001 << quad, other_opcode(1'b1), plan));
  endfunction

  // every quadrant probe is answered with data, until no probe is open
  task automatic answer_with_data();
    received_t record;
    presp_t response;
    longint start;
    bit open;
    start = cycle;
    do begin
      open = 1'b0;
      for (int s = 0; s < 8; s++) begin
        while (manual_rx[s].size() != 0) begin
          record = manual_rx[s].pop_front();
          response = answer(record);
          response.data = 1'b1;
          void'(schedule_resp(record.quad, response, cycle + 2));
        end
        if (home_queue[s].size() != 0 || probe_valid_q[s] || model.outstanding(s) != 0)
          open = 1'b1;
      end
      step();
    end while (open && cycle - start < 2000);
    if (open)
      fail("bank order: probes still open 2000 cycles after they were offered");
  endtask

  function automatic beat_tag_t line_beat(smc_line line, int beat);
    beat_tag_t tag;
    tag.tile = 3'(line.tile);
    tag.slot = 5'(line.slot);
    tag.beat = 1'(beat);
    return tag;
  endfunction

  function automatic void shuffle_beats(ref beat_tag_t tags [$]);
    beat_tag_t other;
    int j;
    for (int i = tags.size() - 1; i > 0; i--) begin
      j = rng.range(0, i);
      other = tags[i];
      tags[i] = tags[j];
      tags[j] = other;
    end
  endfunction

  task automatic start_link_log();
    for (int q = 0; q < 4; q++) begin
      beat_log[q].delete();
      credit_log[q].delete();
    end
    link_log_on = 1'b1;
  endtask

  // edge of the first beat and of the last credit, once every link has its credits back
  task automatic timed_drain(output longint first, output longint last);
    for (int q = 0; q < 4; q++)
      wait_link_empty(q);
    link_log_on = 1'b0;
    first = -1;
    last = -1;
    for (int q = 0; q < 4; q++) begin
      if (beat_log[q].size() != 0 && (first < 0 || beat_log[q][0] < first))
        first = beat_log[q][0];
      if (credit_log[q].size() != 0 && credit_log[q][$] > last)
        last = credit_log[q][$];
    end
  endtask

  // Slice 7 holds a line for each link and slice 4 three lines, none of them ready to be read.
  // Beat 0 of each bank-7 line is sampled at edge first, one on each link, and beat 0 of each
  // bank-4 line on the given link at the three edges after it. Bank 4 is idle, so that link takes
  // a beat at every edge from first + 2 while the other links take bank 7 in turn. Its credits
  // are then sampled at first + 3, + 4 and + 5, and all four by first + 6. A fifth bank-7 beat on
  // the given link, sampled at first - 2, makes that link the last to have used bank 7, since a
  // link that bank 7 takes first is served in order anyway. Each link takes this part in turn.
  task automatic bank_order_one_link(int link);
    smc_line bank7 [$];
    smc_line bank4 [$];
    longint first;
    string seen;
    int in_time;
    bit [2:0] every_edge;
    bit planned;

    for (int q = 0; q < 5; q++)
      offer_line(7, q % 4);
    for (int i = 0; i < 3; i++)
      offer_line(4, link);
    answer_with_data();
    for (int q = 0; q < 4; q++)
      wait_link_empty(q);
    bank7 = model.return_queue[7];
    bank4 = model.return_queue[4];

    start_link_log();
    first = cycle + 4;
    schedule_beat(link, line_beat(bank7[4], 0), rng.line_half(), first - 2);
    for (int q = 0; q < 4; q++)
      schedule_beat(q, line_beat(bank7[q], 0), rng.line_half(), first);
    for (int i = 0; i < 3; i++)
      schedule_beat(link, line_beat(bank4[i], 0), rng.line_half(), first + 1 + i);
    while (cycle <= first + 12)
      step();
    link_log_on = 1'b0;

    planned = 1'b1;
    for (int q = 0; q < 4; q++)
      planned &= (q == link) ? beat_log[q].size() == 5 && beat_log[q][1] == first && beat_log[q][4] == first + 3
                             : beat_log[q].size() == 1 && beat_log[q][0] == first;
    if (!planned)
      fail($sformatf("bank order, one link: the beats were not sampled at edges %0d to %0d", first, first + 3));

    seen = "";
    in_time = 0;
    every_edge = '0;
    foreach (credit_log[link][i]) begin
      if (credit_log[link][i] <= first)
        continue;
      seen = {seen, $sformatf(" +%0d", credit_log[link][i] - first)};
      if (credit_log[link][i] <= first + 6)
        in_time++;
      if (credit_log[link][i] >= first + 3 && credit_log[link][i] <= first + 5)
        every_edge[credit_log[link][i] - first - 3] = 1'b1;
    end
    $display("[%0t] link %0d: beats sampled from edge %0d, credits at%s", $time, link, first, seen);
    if (in_time != 4 || every_edge != '1)
      fail($sformatf("bank order, one link: link %0d's beat credits at%s from edge %0d, expected at +3, +4 and +5 and all four by +6, with bank 4 idle",
                     link, seen, first));

    for (int q = 0; q < 5; q++)
      schedule_beat(q % 4, line_beat(bank7[q], 1), rng.line_half(), cycle + 1);
    for (int i = 0; i < 3; i++)
      schedule_beat(link, line_beat(bank4[i], 1), rng.line_half(), cycle + 1);
    drain();
  endtask

  // Every slot of every slice holds a line and the homes hold home_ret_ready low, so no bank is
  // read. Each slice's first line in return order comes last, so that no line is ready to be read
  // before then. The 512 beats go in random order, beat i on link i mod 4, each as soon as a
  // credit allows.
  task automatic bank_order_drain_rate();
    smc_line lines [$];
    beat_tag_t order [$];
    beat_tag_t heads [$];
    longint planned;
    longint first;
    longint last;
    real rate;

    ret_ready_pct = 0;
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < SLOTS; i++)
        offer_line(s, rng.range(0, 3));
    answer_with_data();
    for (int s = 0; s < 8; s++) begin
      lines = model.return_queue[s];
      foreach (lines[k])
        for (int b = 0; b < 2; b++)
          if (k == 0)
            heads.push_back(line_beat(lines[k], b));
          else
            order.push_back(line_beat(lines[k], b));
    end
    shuffle_beats(order);
    shuffle_beats(heads);
    foreach (heads[i])
      order.push_back(heads[i]);
    for (int q = 0; q < 4; q++)
      wait_link_empty(q);

    start_link_log();
    planned = cycle + 2;
    foreach (order[i])
      schedule_beat(i % 4, order[i], rng.line_half(), planned);
    timed_drain(first, last);
    if (first != planned)
      fail($sformatf("bank order, drain: first beat sampled at edge %0d, planned for %0d", first, planned));
    rate = real'(order.size()) / 4.0 / real'(last - first);
    $display("[%0t] %0d beats on four links from edge %0d, last credit at edge %0d", $time, order.size(), first,
             last);
    $display("FIGURE drain_beats_per_link_cycle %0.3f", rate);
    if (rate < DRAIN_RATE_MIN)
      fail($sformatf("bank order, drain: %0.3f beats per link per cycle, at least %0.2f expected", rate,
                     DRAIN_RATE_MIN));

    ret_ready_pct = 100;
    drain();
  endtask

  // Tile 2 holds a line in every slot and home 2 holds home_ret_ready low. With its first line in
  // return order written first, beat 0 of that line waits in the return register and beat 1 on
  // the read port, so no read can be issued. The other 62 beats then go back to back on one link,
  // and cycles gives the edges from the first of them to the last credit.
  task automatic held_line(bit head_first, output longint cycles);
    smc_line lines [$];
    beat_tag_t order [$];
    int link;
    int beat;
    longint start;
    longint planned;
    longint first;
    longint last;

    ret_ready_pct = 0;
    for (int i = 0; i < SLOTS; i++)
      offer_line(2, rng.range(0, 3));
    answer_with_data();
    lines = model.return_queue[2];
    link = rng.range(0, 3);
    for (int q = 0; q < 4; q++)
      wait_link_empty(q);

    if (head_first) begin
      schedule_beat(link, line_beat(lines[0], 0), rng.line_half(), cycle + 1);
      schedule_beat(link, line_beat(lines[0], 1), rng.line_half(), cycle + 1);
      wait_link_empty(link);
      start = cycle;
      while (!home_ret_valid[2] && cycle - start < 50)
        step();
      if (!home_ret_valid[2])
        fail("bank order, held line: no return beat within 50 cycles of the line's beats");
      step(8);
    end

    for (int k = 1; k < lines.size(); k++) begin
      beat = rng.range(0, 1);
      order.push_back(line_beat(lines[k], beat));
      order.push_back(line_beat(lines[k], 1 - beat));
    end
    start_link_log();
    planned = cycle + 2;
    foreach (order[i])
      schedule_beat(link, order[i], rng.line_half(), planned);
    timed_drain(first, last);
    if (first != planned)
      fail($sformatf("bank order, held line: first beat sampled at edge %0d, planned for %0d", first, planned));
    cycles = last - first;
    $display("[%0t] %0d beats on link %0d from edge %0d with the held line's beats %s, last credit at edge %0d",
             $time, order.size(), link, first, head_first ? "first" : "last", last);

    if (!head_first) begin
      schedule_beat(link, line_beat(lines[0], 0), rng.line_half(), cycle + 1);
      schedule_beat(link, line_beat(lines[0], 1), rng.line_half(), cycle + 1);
    end
    ret_ready_pct = 100;
    drain();
  endtask

  task automatic run_bank_order();
    longint head_first;
    longint head_last;

    ret_ready_pct = 100;
    for (int q = 0; q < 4; q++)
      bank_order_one_link(q);
    bank_order_drain_rate();
    held_line(1'b1, head_first);
    held_line(1'b0, head_last);
    $display("FIGURE held_line_first_cycles %0d", head_first);
    $display("FIGURE held_line_last_cycles %0d", head_last);
    if (head_first > head_last + HELD_LINE_SLACK)
      fail($sformatf("bank order, held line: %0d cycles for 62 beats behind a line that cannot be read, %0d with that line's beats last",
                     head_first, head_last));
    check_registers("after the bank order cases");
  endtask

  task automatic run_latency();
    longint probe_latency;
    longint combine_latency;
    intent_t plan;
    probe_t probe;
    logic [3:0] quads;
    longint last_resp;
    longint latency;
    received_t record;
    presp_t response;
    int expected_count;

    probe_latency = 0;
    combine_latency = 0;
    ret_ready_pct = 100;

    for (int trial = 0; trial < 16; trial++) begin
      int slice;
      slice = trial % 8;
      quads = (trial < 8) ? (4'b0001 << (trial % 4)) : 4'b1111;
      plan = clean_intent();
      plan.manual = 1'b1;
      probe = new_probe(slice, quads, other_opcode(trial % 3 == 0), plan);
      home_queue[slice].push_back(probe);
      expected_count = $countones(quads);

      while (manual_rx[slice].size() < expected_count)
        step();
      step(2);
      if (manual_rx[slice].size() != expected_count)
        fail($sformatf("latency: %0d quadrant probes for %0d quadrants", manual_rx[slice].size(), expected_count));
      latency = 0;
      foreach (manual_rx[slice][i])
        if (manual_rx[slice][i].at_edge - taken_edge[slice] > latency)
          latency = manual_rx[slice][i].at_edge - taken_edge[slice];
      if (latency > probe_latency)
        probe_latency = latency;

      // answers on one edge, or spread out with the last one on link 3
      last_resp = 0;
      foreach (manual_rx[slice][i]) begin
        record = manual_rx[slice][i];
        response = '0;
        response.tile = record.qprobe.tile;
        response.entry = record.qprobe.entry;
        response.generation = record.qprobe.generation;
        response.sub_vector = record.qprobe.sub_vector;
        latency = (trial >= 12) ? cycle + 2 + 3 * record.quad : cycle + 4;
        latency = schedule_resp(record.quad, response, latency);
        if (latency > last_resp)
          last_resp = latency;
      end
      manual_rx[slice].delete();

      while (!(cresp_txn[slice] == probe.txn_id && cresp_edge[slice] > last_resp)) begin
        step();
        if (cycle > last_resp + 50) begin
          fail($sformatf("latency: no combined response for slice %0d", slice));
          break;
        end
      end
      latency = cresp_edge[slice] - last_resp;
      if (latency > combine_latency)
        combine_latency = latency;
      step(10);
    end

    // a link whose credits are all out holds back only its own probes: the slice goes on taking
    // probes, and one for another link leaves as fast as with no contention
    for (int trial = 0; trial < 4; trial++) begin
      int slice;
      int busy;
      int free_quad;
      longint first_count;
      longint start;
      bit found;
      slice = rng.range(0, 7);
      busy = trial;
      free_quad = (busy + rng.range(1, 3)) % 4;
      plan = clean_intent();
      plan.manual = 1'b1;
      credit_hold[busy] = 1'b1;
      first_count = taken_count[slice];
      for (int i = 0; i < 16; i++)
        home_queue[slice].push_back(new_probe(slice, 4'b0001 << busy, other_opcode(i % 2 == 1), plan));
      step(20);
      if (taken_count[slice] - first_count != 16)
        fail($sformatf("slice %0d took %0d of 16 probes offered while link %0d had no credits", slice,
                       taken_count[slice] - first_count, busy));
      step(20);
      home_queue[slice].push_back(new_probe(slice, 4'b0001 << free_quad, other_opcode(1'b0), plan));
      start = cycle;
      found = 1'b0;
      while (!found && cycle - start < 100) begin
        step();
        foreach (manual_rx[slice][i]) begin
          if (manual_rx[slice][i].quad == free_quad) begin
            found = 1'b1;
            latency = manual_rx[slice][i].at_edge - taken_at[manual_rx[slice][i].handle];
          end
        end
      end
      if (!found)
        fail($sformatf("slice %0d: no probe on link %0d within 100 cycles while link %0d had no credits", slice,
                       free_quad, busy));
      else if (latency > 6)
        fail($sformatf("slice %0d: probe for link %0d took %0d cycles while link %0d had no credits, at most 6 allowed",
                       slice, free_quad, latency, busy));
      else
        $display("[%0t] slice %0d: probe for link %0d sent %0d cycles after it was taken, behind 16 for link %0d",
                 $time, slice, free_quad, latency, busy);

      credit_hold[busy] = 1'b0;
      start = cycle;
      while (model.outstanding(slice) != 0 && cycle - start < 2000) begin
        while (manual_rx[slice].size() != 0) begin
          record = manual_rx[slice].pop_front();
          void'(schedule_resp(record.quad, answer(record), cycle + 2));
        end
        step();
      end
      if (model.outstanding(slice) != 0)
        fail($sformatf("slice %0d: %0d probes still open 2000 cycles after link %0d got its credits back", slice,
                       model.outstanding(slice), busy));
    end

    // A probe for a free link passes from every waiting place. Each slice holds all of its slots
    // with unanswered probes, so that probes for one link that need a slot fill the places in
    // the order in which they arrive, and leave in that order as slots are freed. The slots of
    // the oldest ones are freed up to the chosen place, the places they leave take younger probes
    // of the same kind, and a probe for another link takes the chosen place, with every other
    // place older and waiting. No other slot is freed until it has been sent, and other slices'
    // probes may share its link, so only its sending is checked.
    for (int round = 0; round < WAITING_PLACES; round++) begin
      received_t held [8][$];
      int place [8];
      int free_link [8];
      logic [39:0] passing [8];
      longint start;
      bit done;
      int busy [8];
      plan = clean_intent();
      plan.manual = 1'b1;
      for (int s = 0; s < 8; s++)
        for (int i = 0; i < SLOTS; i++)
          home_queue[s].push_back(new_probe(s, 4'b0001 << rng.range(0, 3), other_opcode(1'b1), plan));
      start = cycle;
      do begin
        step();
        done = 1'b1;
        for (int s = 0; s < 8; s++)
          if (manual_rx[s].size() < SLOTS)
            done = 1'b0;
      end while (!done && cycle - start < 400);
      if (!done) begin
        fail($sformatf("round %0d: the probes that hold every slot were not all sent after 400 cycles", round));
        break;
      end
      for (int s = 0; s < 8; s++) begin
        held[s] = manual_rx[s];
        manual_rx[s].delete();
        place[s] = (round + 3 * s) % WAITING_PLACES;
        busy[s] = (round + s) % 4;
        free_link[s] = (busy[s] + rng.range(1, 3)) % 4;
        for (int i = 0; i < WAITING_PLACES + place[s]; i++)
          home_queue[s].push_back(new_probe(s, 4'b0001 << busy[s], other_opcode(1'b1), plan));
        probe = new_probe(s, 4'b0001 << free_link[s], other_opcode(1'b0), plan);
        passing[s] = probe.address;
        home_queue[s].push_back(probe);
      end
      step(WAITING_PLACES + 8);
      for (int s = 0; s < 8; s++)
        for (int i = 0; i <= place[s]; i++)
          void'(schedule_resp(held[s][i].quad, answer(held[s][i]), cycle + 1 + i));
      for (int s = 0; s < 8; s++)
        repeat (place[s] + 1)
          void'(held[s].pop_front());

      start = cycle;
      do begin
        step();
        done = 1'b1;
        for (int s = 0; s < 8; s++) begin
          if (passing[s] == '0)
            continue;
          foreach (manual_rx[s][i])
            if (manual_rx[s][i].qprobe.address == passing[s])
              passing[s] = '0;
          if (passing[s] != '0)
            done = 1'b0;
        end
      end while (!done && cycle - start < 200);
      for (int s = 0; s < 8; s++)
        if (passing[s] != '0)
          fail($sformatf("round %0d: slice %0d's probe for link %0d from place %0d not sent within 200 cycles, behind probes waiting for a slot",
                         round, s, free_link[s], place[s]));

      // everything answered
      for (int s = 0; s < 8; s++)
        foreach (held[s][i])
          void'(schedule_resp(held[s][i].quad, answer(held[s][i]), cycle + 1 + i / 2));
      start = cycle;
      while (!model.idle() && cycle - start < 2000) begin
        for (int s = 0; s < 8; s++) begin
          while (manual_rx[s].size() != 0) begin
            record = manual_rx[s].pop_front();
            void'(schedule_resp(record.quad, answer(record), cycle + 2));
          end
        end
        step();
      end
      if (!model.idle()) begin
        fail($sformatf("round %0d: probes still open 2000 cycles after the last slot was freed", round));
        break;
      end
    end

    drain();
    $display("FIGURE probe_latency_cycles %0d", probe_latency);
    $display("FIGURE combine_latency_cycles %0d", combine_latency);
    if (probe_latency > 6)
      fail($sformatf("probe latency %0d cycles, at most 6 allowed", probe_latency));
    if (combine_latency > 6)
      fail($sformatf("combine latency %0d cycles, at most 6 allowed", combine_latency));
  endtask

  // first access after a core reset: a probe on every slice offered in the cycle after the
  // release edge
  task automatic core_reset_pulse(int low_cycles, bit stale_responses);
    longint release_edge;
    reset_moment();
    core_rst_n = 1'b0;
    gen_mode = GEN_OFF;
    repeat (low_cycles)
      @(posedge core_clk);
    reset_moment();
    core_rst_n = 1'b1;
    repeat (CORE_RESET_EDGE - 1)
      @(posedge core_clk);
    #(period_ns / 4.0);
    for (int s = 0; s < 8; s++)
      if (!stale_responses || s < 4)
        home_queue[s].push_back(random_probe(s));
    @(posedge core_clk);
    release_edge = cycle;
    #(period_ns / 4.0);
    if (stale_responses) begin
      // responses from before the reset, for tiles that take no probe yet
      for (int q = 0; q < 4; q++) begin
        presp_t response;
        response = '0;
        response.tile = 3'(4 + q);
        response.entry = 6'(rng.range(0, merge_entries - 1));
        response.generation = 1'(rng.range(0, 1));
        response.sub_vector = 16'(rng.word());
        void'(schedule_resp(q, response, cycle + 1 + q));
      end
    end
    step(4);
    for (int s = 0; s < 8; s++) begin
      if (!stale_responses || s < 4) begin
        if (taken_edge[s] < release_edge + 1 || taken_edge[s] > release_edge + 2)
          fail($sformatf("core reset: slice %0d took its first probe at edge %0d, the release edge was %0d",
                         s, taken_edge[s], release_edge));
      end
    end
    step(10);
  endtask

  // a request left waiting over a core reset is taken within this many core edges of the release
  localparam int HELD_REQUEST_EDGES = 16;

  // a request issued 4 to 10 core edges into a core reset of 20 to 60 low edges, whose address and
  // data must not be taken at Rd, the third core edge after the rise, or earlier
  task automatic axi_in_core_reset(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strobe,
                                   output logic [31:0] value);
    int low_edges;
    int issue_edges;
    int id;
    longint release_edge;
    longint address_edge;
    longint data_edge;
    string what;
    bit ended;

    low_edges = rng.range(20, 60);
    issue_edges = rng.range(4, 10);
    release_edge = -1;
    address_edge = -1;
    data_edge = -1;
    what = write ? $sformatf("write to %03h", addr) : $sformatf("read of %03h", addr);
    ended = 1'b0;
    value = '0;

    reset_moment();
    core_rst_n = 1'b0;
    fork
      begin
        repeat (low_edges)
          @(posedge core_clk);
        #(period_ns * real'(rng.range(5, 95)) / 100.0);
        core_rst_n = 1'b1;
        repeat (CORE_RESET_EDGE)
          @(posedge core_clk);
        release_edge = cycle;
      end
      begin
        repeat (issue_edges)
          @(posedge core_clk);
        #(period_ns / 4.0);
        id = axi_push(write, addr, data, strobe);
        while (!ended) begin
          @(posedge axi_clk);
          if (address_edge < 0 && (write ? s_axi_awvalid && s_axi_awready : s_axi_arvalid && s_axi_arready))
            address_edge = cycle;
          if (write && data_edge < 0 && s_axi_wvalid && s_axi_wready)
            data_edge = cycle;
          ended = axi_result_ok.exists(id) || (release_edge >= 0 && cycle > release_edge + 400);
        end
      end
    join

    if (!write)
      data_edge = address_edge;
    if (!axi_result_ok.exists(id) || !axi_result_ok[id]) begin
      fail($sformatf("AXI: %s issued during a core reset got no answer, the release edge was %0d", what, release_edge));
      return;
    end
    value = axi_result_data[id];
    if (address_edge <= release_edge || data_edge <= release_edge)
      fail($sformatf("AXI: %s taken during a core reset, address at edge %0d and data at %0d, the release edge was %0d",
                     what, address_edge, data_edge, release_edge));
    else if (address_edge > release_edge + HELD_REQUEST_EDGES || data_edge > release_edge + HELD_REQUEST_EDGES)
      fail($sformatf("AXI: %s held over a core reset taken only at edges %0d and %0d, the release edge was %0d",
                     what, address_edge, data_edge, release_edge));
  endtask

  // a BIST start, a read and a counter clear, each issued while the core domain is in reset
  task automatic core_reset_axi_requests();
    logic [31:0] value;
    logic [11:0] counter;

    gen_mode = GEN_OFF;
    drain();

    axi_in_core_reset(1'b1, REG_BIST_CTRL, 32'h1, {3'(rng.range(0, 7)), 1'b1}, value);
    axi_read(REG_BIST_STATUS, value);
    if (value !== 32'h0002_0000)
      fail($sformatf("BIST start written during a core reset: BIST_STATUS %08h after the write, expected a run under way",
                     value));
    else
      bist_wait_done("BIST start written during a core reset");

    // the last run's results stand until the reset clears them
    axi_in_core_reset(1'b0, REG_BIST_STATUS, '0, 4'hF, value);
    if (value !== 32'h0)
      fail($sformatf("BIST_STATUS read during a core reset gave %08h, expected 0 after the release", value));

    // counters that the reset and then the clear bring to 0, and that count again afterwards
    gen_mode = GEN_RANDOM;
    step(rng.range(150, 300));
    gen_mode = GEN_OFF;
    drain();
    counter = 12'(REG_CNT_PROBES + 4 * rng.range(0, 4));
    axi_in_core_reset(1'b1, counter, rng.word(), 4'(rng.range(0, 15)), value);
    axi_expect(counter, 32'h0, "counter cleared during a core reset");
    gen_mode = GEN_RANDOM;
    step(rng.range(150, 300));
    gen_mode = GEN_OFF;
    drain();
    check_registers("after AXI requests during core resets");
  endtask

  function automatic string core_reset_edge_name(longint at_edge, longint first_low_edge, longint first_high_edge);
    if (at_edge < 0)
      return "no edge";
    if (first_high_edge < 0 || at_edge < first_high_edge)
      return $sformatf("E%0d", at_edge - first_low_edge + 1);
    return $sformatf("R%0d", at_edge - first_high_edge + 1);
  endfunction

  // A request raised just after the last axi_clk edge at or before Ed, over a core reset of 20 to 60
  // low edges, must wait for the first or second axi_clk edge after Rd. That edge is E2 when E3 is
  // not an axi_clk edge and E3 otherwise. A request raised before E3 in the second phase meets the
  // slave still open at E3, where the interface lets it be taken and lost, so it is raised at E3.
  task automatic axi_held_over_core_reset(bit ed_on_axi, bit write, logic [11:0] addr, logic [31:0] data,
                                          logic [3:0] strobe, output logic [31:0] value);
    int low_edges;
    int raise_at;
    int id;
    real fall_offset;
    longint first_low_edge;
    longint first_high_edge;
    longint release_edge;
    longint raise_edge;
    longint address_edge;
    longint data_edge;
    string what;
    bit ended;

    low_edges = rng.range(20, 60);
    raise_at = ed_on_axi ? CORE_RESET_EDGE : CORE_RESET_EDGE - 1;
    first_low_edge = -1;
    first_high_edge = -1;
    release_edge = -1;
    raise_edge = -1;
    address_edge = -1;
    data_edge = -1;
    what = write ? $sformatf("write to %03h", addr) : $sformatf("read of %03h", addr);
    ended = 1'b0;
    value = '0;
    if (axi_state != AXI_IDLE || axi_requests.size() != 0)
      fail($sformatf("AXI: %s over a core reset started with a transaction outstanding", what));

    // fall after an axi_clk edge when E2 is to be one, after the core edge between otherwise
    fall_offset = rng.chance(30) ? 0.001 : period_ns * real'(rng.range(5, 95)) / 100.0;
    @(posedge axi_clk);
    #(period_ns * real'(ed_on_axi) + fall_offset);
    core_rst_n = 1'b0;
    gen_mode = GEN_OFF;

    fork
      begin
        @(posedge core_clk);
        first_low_edge = cycle;
        repeat (low_edges - 2)
          @(posedge core_clk);
        reset_moment();
        core_rst_n = 1'b1;
        @(posedge core_clk);
        first_high_edge = cycle;
        repeat (CORE_RESET_EDGE - 1)
          @(posedge core_clk);
        release_edge = cycle;
      end
      begin
        // the master takes the request up at the next axi_clk edge
        if (ed_on_axi) begin
          @(posedge axi_clk);
          #(period_ns / 4.0);
        end
        id = axi_push(write, addr, data, strobe);
        @(posedge axi_clk);
        raise_edge = cycle;
        #(period_ns / 4.0);
        if (raise_edge != first_low_edge + raise_at - 1)
          fail($sformatf("AXI: %s meant to be raised at E%0d of a core reset was raised at %s", what, raise_at,
                         core_reset_edge_name(raise_edge, first_low_edge, first_high_edge)));
        if (write ? !(s_axi_awvalid && s_axi_wvalid) : !s_axi_arvalid)
          fail($sformatf("AXI: %s not raised just after E%0d of a core reset", what, raise_at));
        while (!ended) begin
          @(posedge axi_clk);
          if (address_edge < 0 && (write ? s_axi_awvalid && s_axi_awready : s_axi_arvalid && s_axi_arready))
            address_edge = cycle;
          if (write && data_edge < 0 && s_axi_wvalid && s_axi_wready)
            data_edge = cycle;
          ended = axi_result_ok.exists(id) || (release_edge >= 0 && cycle > release_edge + 400);
        end
      end
    join

    if (!write)
      data_edge = address_edge;
    if (!axi_result_ok.exists(id) || !axi_result_ok[id]) begin
      fail($sformatf("AXI: %s raised just after E%0d of a core reset of %0d low edges got no answer", what, raise_at,
                     low_edges));
      return;
    end
    value = axi_result_data[id];

    // the two axi_clk edges within four core edges after Rd are the first and second after it
    if (address_edge <= release_edge || data_edge <= release_edge ||
        address_edge > release_edge + 4 || data_edge > release_edge + 4)
      fail($sformatf("AXI: %s raised just after E%0d of a core reset of %0d low edges: %s, expected the first or second axi_clk edge after R%0d",
                     what, raise_at, low_edges,
                     write ? $sformatf("address taken at %s and data at %s",
                                       core_reset_edge_name(address_edge, first_low_edge, first_high_edge),
                                       core_reset_edge_name(data_edge, first_low_edge, first_high_edge))
                           : $sformatf("taken at %s", core_reset_edge_name(address_edge, first_low_edge, first_high_edge)),
                     CORE_RESET_EDGE));
  endtask

  // a BIST start, a counter clear and a counter read, each held over a core reset amid light traffic
  task automatic core_reset_held_requests(bit ed_on_axi);
    logic [31:0] value;
    string phase;
    longint probes_before;

    phase = ed_on_axi ? "E3 on axi_clk" : "E2 and E4 on axi_clk";
    axi_ready_pct = 100;
    axi_skew_max = 0;
    axi_address_late = 1'b0;
    axi_data_late = 1'b0;
    set_traffic(15, 30, 30, 20, 20);

    gen_mode = GEN_RANDOM;
    step(rng.range(40, 80));
    axi_held_over_core_reset(ed_on_axi, 1'b1, REG_BIST_CTRL, 32'h1, 4'h1, value);
    axi_read(REG_BIST_STATUS, value);
    if (value !== 32'h0002_0000)
      fail($sformatf("BIST start held over a core reset (%s): BIST_STATUS %08h after the write, expected a run under way",
                     phase, value));
    else
      bist_wait_done($sformatf("BIST start held over a core reset (%s)", phase));

    gen_mode = GEN_RANDOM;
    step(rng.range(80, 160));
    axi_held_over_core_reset(ed_on_axi, 1'b1, REG_CNT_PROBES, rng.word(), 4'(rng.range(0, 15)), value);
    axi_expect(REG_CNT_PROBES, 32'h0, $sformatf("CNT_PROBES cleared over a core reset (%s)", phase));

    gen_mode = GEN_RANDOM;
    step(rng.range(80, 160));
    probes_before = model.probes;
    axi_held_over_core_reset(ed_on_axi, 1'b0, REG_CNT_PROBES, '0, 4'hF, value);
    if (value !== 32'h0)
      fail($sformatf("CNT_PROBES read over a core reset (%s) gave %08h, expected 0 after the release (%0d probes before the fall)",
                     phase, value, probes_before));

    set_traffic(60, 50, 60, 40, 40);
    gen_mode = GEN_RANDOM;
    step(rng.range(100, 200));
    gen_mode = GEN_OFF;
    drain();
    check_registers($sformatf("after requests held over core resets (%s)", phase));
  endtask

  // Capture mode (scan_mode high, scan_en low): both synchronized resets stay released, so a core
  // reset that falls between two core edges and stays low for 40 of them changes nothing. A read of
  // CNT_PROBES that the master raises at the first axi_clk edge after the fall is taken at the next
  // one and answered with the count from before, the probe ready stays high and the counters and
  // ERR_STATUS keep their values. The partners stay idle and in reset with the port.
  task automatic core_reset_in_capture();
    logic [31:0] probes;
    logic [31:0] lines;
    logic [31:0] error_bits;
    logic [31:0] value;
    int id;
    int ready_low_edges;
    bit taken_at_once;
    bit ok;

    gen_mode = GEN_OFF;
    drain();
    axi_ready_pct = 100;
    axi_read(REG_CNT_PROBES, probes);
    axi_read(REG_CNT_LINES, lines);
    axi_read(REG_ERR_STATUS, error_bits);
    @(posedge core_clk);
    #(period_ns / 4.0);
    scan_mode = 1'b1;
    step(4);
    ready_low_edges = 0;
    taken_at_once = 1'b0;
    @(posedge core_clk);
    #(period_ns * real'(rng.range(5, 95)) / 100.0);
    core_rst_n = 1'b0;
    // the master takes the request up at the next axi_clk edge
    id = axi_push(1'b0, REG_CNT_PROBES, '0, 4'hF);
    fork
      begin
        repeat (40) begin
          @(posedge core_clk);
          if (home_probe_ready !== 8'hFF)
            ready_low_edges++;
        end
        reset_moment();
        core_rst_n = 1'b1;
      end
      begin
        logic [31:0] other;
        @(posedge axi_clk);
        @(posedge axi_clk);
        taken_at_once = s_axi_arvalid && s_axi_arready;
        axi_wait(id, value, ok);
        // two more reads, answered while the port is still low
        axi_read(REG_CNT_LINES, other);
        if (other !== lines)
          fail($sformatf("capture mode: CNT_LINES read with core_rst_n low gave %08h, expected %08h", other, lines));
        axi_read(REG_ERR_STATUS, other);
        if (other !== error_bits)
          fail($sformatf("capture mode: ERR_STATUS read with core_rst_n low gave %08h, expected %08h", other, error_bits));
        if (core_rst_n)
          fail("capture mode: the reads of CNT_LINES and ERR_STATUS were answered only after core_rst_n rose");
      end
    join
    if (!taken_at_once)
      fail("capture mode: a read raised at the first axi_clk edge after core_rst_n fell was not taken at the next one");
    if (!ok || value !== probes)
      fail($sformatf("capture mode: CNT_PROBES read during a low core_rst_n gave %08h, expected %08h", value, probes));
    if (ready_low_edges != 0)
      fail($sformatf("capture mode: home_probe_ready was not FF at %0d of 40 edges with core_rst_n low", ready_low_edges));
    step(10);
    axi_expect(REG_CNT_PROBES, probes, "capture mode: CNT_PROBES after core_rst_n rose");
    @(posedge core_clk);
    #(period_ns / 4.0);
    scan_mode = 1'b0;
    step(4);
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    int read_id;
    bit ok;

    // results and error bits that the reset must clear
    axi_write(REG_BIST_CTRL, 32'h1);
    bist_wait_done("before the core resets");
    ret_ready_pct = 70;
    set_traffic(60, 50, 60, 40, 40);
    gen_mode = GEN_RANDOM;
    step(50);
    inject_unused_entry_resp(0, 2);

    for (int pulse = 0; pulse < 3; pulse++) begin
      gen_mode = GEN_RANDOM;
      step(rng.range(200, 500));

      // a read issued during the reset waits for the release and sees the cleared results
      fork
        core_reset_pulse(rng.range(12, 24), pulse == 1);
        begin
          step(7);
          read_id = axi_push(1'b0, REG_BIST_STATUS, '0, 4'hF);
          axi_wait(read_id, value, ok);
          axi_expect(REG_ID, ID_VALUE, "ID after a core reset");
        end
      join
      if (!ok || value !== 32'h0)
        fail($sformatf("BIST_STATUS read during core reset %0d gave %08h", pulse, value));
      else if (axi_result_core_edge[read_id] <= core_release_edge)
        fail($sformatf("AXI: read during core reset %0d taken at edge %0d, the release edge was %0d",
                       pulse, axi_result_core_edge[read_id], core_release_edge));

      gen_mode = GEN_RANDOM;
      step(rng.range(200, 400));
      gen_mode = GEN_OFF;
      drain();
      check_registers($sformatf("after core reset %0d", pulse));
      axi_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset");
    end

    // short pulses amid traffic, low at exactly three rising edges
    // the engine's reset acts at the third edge, and the partners here leave reset with the port,
    // so a pulse over two edges would hand them the engine's last messages after their own reset
    for (int pulse = 0; pulse < 8; pulse++) begin
      gen_mode = GEN_RANDOM;
      step(rng.range(60, 240));
      core_reset_pulse(2, 1'b0);
    end
    gen_mode = GEN_RANDOM;
    step(300);
    gen_mode = GEN_OFF;
    drain();
    check_registers("after the short core resets");

    // a core reset that ends while the TAP's start signal is still high starts nothing
    jtag_trst(40.0, 5.0);
    jtag_select(IR_BIST_CTRL);
    fork
      begin
        logic [63:0] unused;
        jtag_dr(1, 64'h1, unused);
      end
      begin
        @(jtag_update_edge);
        core_rst_n = 1'b0;
        #(tck_half_ns + 10.0 * period_ns);
        core_rst_n = 1'b1;
      end
    join
    step(800);
    axi_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset that ended during a TAP start");

    // a core reset in the middle of a BIST run ends it
    axi_write(REG_BIST_CTRL, 32'h1);
    step(300);
    reset_moment();
    core_rst_n = 1'b0;
    step(10);
    reset_moment();
    core_rst_n = 1'b1;
    step(10);
    axi_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset during a run");
    axi_expect(REG_STATUS, 32'h1, "STATUS after a core reset during a run");
    gen_mode = GEN_RANDOM;
    step(300);
    gen_mode = GEN_OFF;
    drain();
    check_registers("after a core reset during BIST");

    core_reset_axi_requests();
    core_reset_held_requests(1'b0);
    core_reset_held_requests(1'b1);

    // back-to-back AXI4-Lite reads and harmless writes across sixteen core resets that fall at any
    // phase of axi_clk, so that transfers come close to Ed and right after Rd, each checked against
    // the window of the core reset
    gen_mode = GEN_OFF;
    drain();
    axi_ready_pct = 100;
    axi_traffic_on = 1'b1;
    fork
      axi_background();
      begin
        for (int pulse = 0; pulse < 16; pulse++) begin
          step(rng.range(20, 60));
          reset_moment();
          core_rst_n = 1'b0;
          step(rng.range(8, 30));
          reset_moment();
          core_rst_n = 1'b1;
        end
        step(40);
        axi_traffic_on = 1'b0;
      end
    join
    check_registers("after AXI traffic across core resets");

    // last, since the partners' reset clears the reference model while the engine keeps its state
    core_reset_in_capture();
  endtask

  // reads everywhere, and writes that change nothing
  task automatic axi_background();
    logic [31:0] value;
    logic [11:0] addr;
    bit ok;
    int kind;
    while (axi_traffic_on) begin
      kind = rng.range(0, 6);
      case (kind)
        0: addr = REG_ID;
        1: addr = REG_CONFIG;
        2: addr = REG_STATUS;
        3: addr = 12'(REG_CNT_PROBES + 4 * rng.range(0, 4));
        4: addr = 12'h100 + 12'(4 * rng.range(0, 31));
        5: addr = REG_ERR_STATUS;
        default: addr = 12'h200 + 12'(4 * rng.range(0, 100));
      endcase
      // writes go only where they change nothing
      axi_wait(axi_push(kind == 4 || kind == 5, addr, (kind == 4) ? rng.word() : 32'h0, 4'hF), value, ok);
      if (ok && kind == 0 && value !== ID_VALUE)
        fail($sformatf("ID reads %08h", value));
      if (ok && kind == 6 && value !== 0)
        fail($sformatf("unmapped address %03h reads %08h", addr, value));
    end
  endtask

  task automatic run_reset_axi();
    longint release_edge;
    int id;
    logic [31:0] value;
    bit ok;

    ret_ready_pct = 80;
    set_traffic(50, 50, 60, 40, 30);
    gen_slices = 8'h7F;
    gen_mode = GEN_RANDOM;
    axi_ready_pct = 70;
    step(20);
    inject_unused_entry_resp(1, 3);
    step(5);
    schedule_beat(2, 9'(7 | (rng.range(0, 31) << 3)), rng.line_half(), cycle + 1);

    for (int pulse = 0; pulse < 3; pulse++) begin
      axi_skew_max = 2;
      axi_traffic_on = 1'b1;
      fork
        axi_background();
      join_none
      step(rng.range(60, 200));

      axi_reset_moment();
      axi_rst_n = 1'b0;
      repeat (rng.range(4, 10))
        @(posedge axi_clk);
      axi_traffic_on = 1'b0;
      axi_skew_max = 0;
      axi_reset_moment();
      axi_rst_n = 1'b1;

      // the first access is offered in the cycle after the release edge
      repeat (AXI_RESET_EDGE - 1)
        @(posedge axi_clk);
      #(period_ns / 2.0);
      id = axi_push(pulse != 1, (pulse != 1) ? REG_ERR_STATUS : REG_ID, 32'h0, 4'hF);
      @(posedge axi_clk);
      release_edge = axi_cycle;
      axi_wait(id, value, ok);
      if (!ok)
        fail("AXI: first access after reset got no answer");
      else if (axi_result_edge[id] < release_edge + 1 || axi_result_edge[id] > release_edge + 2)
        fail($sformatf("AXI: first access after reset taken at edge %0d, the release edge was %0d",
                       axi_result_edge[id], release_edge));
      if (pulse == 1 && value !== ID_VALUE)
        fail($sformatf("AXI: first read after reset gave %08h", value));
      step(50);
    end

    axi_ready_pct = 100;
    gen_mode = GEN_OFF;
    drain();
    // counters and error bits live in the core domain, so the AXI resets left them alone
    check_registers("after the AXI resets");
  endtask

  // a BIST_STATUS scan with a core reset of three low edges that acts offset core edges before
  // the capture, which is the third rising edge of tck after the scan starts
  task automatic tap_capture_across_core_reset(int offset, output logic [16:0] status,
                                               output int act_to_capture);
    realtime capture_time;
    realtime act_time;
    realtime seen_capture;

    @(posedge tap_tck);
    capture_time = $realtime + 6.0 * tck_half_ns;
    fork
      jtag_bist_status(status);
      begin
        repeat (3)
          @(posedge tap_tck);
        seen_capture = $realtime;
      end
      begin
        while (capture_time - $realtime > (real'(offset + CORE_RESET_EDGE) + 0.5) * period_ns)
          @(posedge core_clk);
        #(period_ns * real'(rng.range(5, 95)) / 100.0);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_EDGE)
          @(posedge core_clk);
        act_time = $realtime;
        #(period_ns * real'(rng.range(5, 95)) / 100.0);
        core_rst_n = 1'b1;
      end
    join

    act_to_capture = $rtoi((capture_time - act_time) / period_ns + 0.5);
    if (seen_capture - capture_time > 0.01 || capture_time - seen_capture > 0.01)
      fail($sformatf("TAP: capture expected at %0.3f ns came at %0.3f ns", capture_time, seen_capture));
  endtask

  // each capture reads the last run's results while the synchronized done still shows that run,
  // or 0 once it shows the reset
  task automatic tap_status_core_resets();
    logic [16:0] status;
    int offset;
    int act_to_capture;

    gen_mode = GEN_OFF;
    drain();
    jtag_select(IR_BIST_STATUS);
    axi_write(REG_BIST_CTRL, 32'h1);
    for (int scan = 0; scan < 8; scan++) begin
      bist_wait_done($sformatf("run %0d before a core reset under a scan", scan));

      // the first run's end is read through the TAP, later ones wait for the synchronizer
      if (scan == 0) begin
        jtag_bist_status(status);
        if (status !== 17'h1_FE01)
          fail($sformatf("TAP: BIST_STATUS %05h at the end of a run, expected 1fe01", status));
      end else begin
        #(6.0 * tck_half_ns);
      end

      // the next run starts after the release, while the scan shifts out
      offset = 46 + scan * 35 / 8 + rng.range(0, 3);
      fork
        tap_capture_across_core_reset(offset, status, act_to_capture);
        if (scan < 7) begin
          @(posedge core_rst_n);
          repeat (CORE_RESET_EDGE)
            @(posedge core_clk);
          step();
          axi_write(REG_BIST_CTRL, 32'h1);
        end
      join
      $display("[%0t] TAP: BIST_STATUS %05h captured %0d core edges after a core reset acted",
               $time, status, act_to_capture);
      if (act_to_capture < 46 || act_to_capture > 80)
        fail($sformatf("TAP: core reset acted %0d core edges before the capture, outside 46 to 80", act_to_capture));
      if (status !== 17'h1_FE01 && status !== 17'h0)
        fail($sformatf("TAP: BIST_STATUS %05h captured %0d core edges after a core reset acted, expected 1fe01 or 0",
                       status, act_to_capture));
    end

    step(20);
    axi_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after core resets under scans");
    check_registers("after core resets under scans");
  endtask

  task automatic run_reset_tap();
    logic [16:0] status;
    logic [31:0] value;

    ret_ready_pct = 80;
    set_traffic(50, 50, 60, 40, 30);
    gen_mode = GEN_RANDOM;

    jtag_trst(50.0, 7.0);
    jtag_idcode("after the first TRST");

    for (int pulse = 0; pulse < 3; pulse++) begin
      jtag_select(IR_BIST_STATUS);
      // TRST somewhere in the middle of a scan
      fork
        begin
          jtag_abort = 1'b0;
          jtag_bist_status(status);
        end
        begin
          #(real'(rng.range(100, 700)) + real'(rng.range(0, 99)) / 10.0);
          jtag_abort = 1'b1;
          tap_trst_n = 1'b0;
        end
      join
      jtag_abort = 1'b0;
      jtag_trst(real'(rng.range(20, 120)), real'(rng.range(1, 18)));
      jtag_idcode($sformatf("on the first edges after TRST %0d", pulse));
    end

    // a run started by the TAP carries on through a TAP reset
    jtag_select(IR_BIST_CTRL);
    begin
      logic [63:0] unused;
      jtag_dr(1, 64'h1, unused);
    end
    step(100);
    tap_trst_n = 1'b0;
    #(60.0);
    tap_trst_n = 1'b1;
    bist_wait_done("BIST through a TAP reset");
    step(800);
    axi_expect(REG_BIST_STATUS, 32'h0001_FF00, "BIST_STATUS after a TAP reset");

    // and the TAP starts the next one as usual
    jtag_select(IR_BIST_CTRL);
    begin
      logic [63:0] unused;
      jtag_dr(1, 64'h1, unused);
    end
    step(20);
    axi_read(REG_BIST_STATUS, value);
    if (value[16] || !value[17])
      fail($sformatf("TAP start after TRST: BIST_STATUS %08h, expected a run under way", value));
    bist_wait_done("second TAP start");

    jtag_select(IR_BIST_STATUS);
    jtag_bist_status(status);
    if (status !== 17'h1_FE01)
      fail($sformatf("TAP: BIST_STATUS %05h after two runs", status));

    gen_mode = GEN_OFF;
    drain();
    check_registers("after the TAP resets");

    tap_status_core_resets();
  endtask

  // error drops

  // wait for the quadrant probes of a manual probe
  task automatic wait_manual(int slice, int count, output received_t records [$]);
    longint start;
    start = cycle;
    while (manual_rx[slice].size() < count) begin
      step();
      if (cycle - start > 200) begin
        fail($sformatf("slice %0d: no quadrant probe after 200 cycles (%0d of %0d)",
                       slice, manual_rx[slice].size(), count));
        break;
      end
    end
    records = manual_rx[slice];
    manual_rx[slice].delete();
  endtask

  function automatic presp_t answer(received_t record);
    presp_t response;
    response = '0;
    response.tile = record.qprobe.tile;
    response.entry = record.qprobe.entry;
    response.generation = record.qprobe.generation;
    response.sub_vector = record.qprobe.sub_vector & 16'(rng.word());
    return response;
  endfunction

  // returns after the edge that carries the response, which a busy link can put off
  task automatic send_resp(int quad, presp_t response, int delay = 1);
    longint at_edge;
    at_edge = schedule_resp(quad, response, cycle + delay);
    step(int'(at_edge - cycle) + 1);
  endtask

  task automatic send_beat(int quad, int tile, int slot, int beat);
    beat_tag_t tag;
    tag.tile = 3'(tile);
    tag.slot = 5'(slot);
    tag.beat = 1'(beat);
    schedule_beat(quad, tag, rng.line_half(), cycle + 1);
    step(2);
  endtask

  task automatic wait_link_empty(int quad);
    while (beat_queue[quad].size() != 0 || beat_credits[quad] != LINK_BEATS)
      step();
  endtask

  function automatic bit copies_pending(int tile);
    foreach (copy_queue[i])
      if (copy_queue[i].response.tile == tile)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic settle_slice(int slice);
    while (home_queue[slice].size() != 0 || probe_valid_q[slice] || !model.tile_settled(slice) ||
           copies_pending(slice))
      step();
  endtask

  task automatic manual_probe(int slice, logic [3:0] quads, logic [3:0] opcode, output received_t records [$]);
    intent_t plan;
    plan = clean_intent();
    plan.manual = 1'b1;
    home_queue[slice].push_back(new_probe(slice, quads, opcode, plan));
    wait_manual(slice, $countones(quads), records);
  endtask

  function automatic int record_for(received_t records [$], int quad);
    foreach (records[i])
      if (records[i].quad == quad)
        return i;
    return 0;
  endfunction

  // slot-reserving probes to one quadrant until one holds the given slot; the others are answered
  // clean, which releases their slots
  task automatic hold_slot(int slice, int quad, int slot, output received_t holder);
    received_t records [$];
    received_t others [$];
    bit found;
    found = 1'b0;
    for (int i = 0; i < SLOTS && !found; i++) begin
      manual_probe(slice, 4'b1 << quad, other_opcode(1'b1), records);
      if (records[0].qprobe.slot == slot) begin
        holder = records[0];
        found = 1'b1;
      end else begin
        others.push_back(records[0]);
      end
    end
    if (!found)
      fail($sformatf("slice %0d: slot %0d not given to any of %0d probes", slice, slot, SLOTS));
    foreach (others[i])
      send_resp(quad, answer(others[i]));
  endtask

  task automatic wait_slot_free(int slice, int slot);
    longint start;
    start = cycle;
    while (!model.slot_free(slice, slot)) begin
      step();
      if (cycle - start > 500) begin
        fail($sformatf("slice %0d: slot %0d still held after 500 cycles", slice, slot));
        return;
      end
    end
  endtask

  task automatic error_scenarios(int slice);
    received_t records [$];
    received_t holder;
    presp_t response;
    int a;
    int b;
    int entry;
    int slot;
    int c;

    settle_slice(slice);

    // responses for free entries, one past the last entry included
    for (int i = 0; i < 6; i++) begin
      entry = (i == 0) ? merge_entries : rng.range(0, 63);
      if (model.entry_free(slice, entry)) begin
        response = '0;
        response.tile = 3'(slice);
        response.entry = 6'(entry);
        response.generation = 1'(rng.range(0, 1));
        response.data = 1'(rng.range(0, 1));
        send_resp(rng.range(0, 3), response);
      end
    end

    // wrong generation, a quadrant that was not probed, and a repeated quadrant
    a = rng.range(0, 3);
    b = (a + rng.range(1, 3)) % 4;
    manual_probe(slice, (4'b1 << a) | (4'b1 << b), other_opcode(1'b0), records);
    response = answer(records[record_for(records, a)]);
    response.generation = ~response.generation;
    send_resp(a, response);
    c = 0;
    while (c == a || c == b)
      c++;
    send_resp(c, answer(records[record_for(records, a)]));
    send_resp(a, answer(records[record_for(records, a)]));
    send_resp(a, answer(records[record_for(records, a)]), 3);
    response = answer(records[record_for(records, b)]);
    response.error = 1'b1;
    send_resp(b, response);
    // a late copy after the combined response
    send_resp(b, response, 30);

    // data from two quadrants returns one line, undefined, and the second quadrant's beats are
    // dropped as already written
    manual_probe(slice, (4'b1 << a) | (4'b1 << b), other_opcode(1'b1), records);
    slot = records[0].qprobe.slot;
    response = answer(records[record_for(records, a)]);
    response.data = 1'b1;
    send_resp(a, response);
    send_beat(a, slice, slot, 1);
    send_beat(a, slice, slot, 0);
    wait_link_empty(a);
    response = answer(records[record_for(records, b)]);
    response.data = 1'b1;
    send_resp(b, response);
    send_beat(b, slice, slot, 0);
    send_beat(b, slice, slot, 1);
    wait_link_empty(b);
    step(40);

    // data bit for an opcode without a slot
    manual_probe(slice, 4'b1 << a, other_opcode(1'b0), records);
    response = answer(records[0]);
    response.data = 1'b1;
    send_resp(a, response);
    step(30);

    // repeated beat, dropped as already written; the copy makes the line undefined
    manual_probe(slice, 4'b1 << b, other_opcode(1'b1), records);
    slot = records[0].qprobe.slot;
    response = answer(records[0]);
    response.data = 1'b1;
    send_beat(b, slice, slot, 0);
    wait_link_empty(b);
    model.stray_beat(slice, slot);
    send_beat(b, slice, slot, 0);
    wait_link_empty(b);
    send_resp(b, response);
    send_beat(b, slice, slot, 1);
    step(40);

    // a beat written into a slot whose combined response then has no data is cleared with the
    // release, so the slot's next line is made of its own beats
    manual_probe(slice, 4'b1 << a, other_opcode(1'b1), records);
    slot = records[0].qprobe.slot;
    send_beat(a, slice, slot, 0);
    wait_link_empty(a);
    send_resp(a, answer(records[0]));
    step(10);
    for (int i = 0; i < 2; i++) begin
      manual_probe(slice, 4'b1 << b, other_opcode(1'b1), records);
      slot = records[0].qprobe.slot;
      response = answer(records[0]);
      response.data = 1'b1;
      send_resp(b, response);
      send_beat(b, slice, slot, 1);
      send_beat(b, slice, slot, 0);
      step(20);
    end

    // the outcomes below are undefined, so the lines concerned are returned unchecked and every
    // later transaction is checked as usual

    // a stray beat reaches a slot that a new probe holds: it is written into the line, and the
    // line's own beat is dropped
    manual_probe(slice, 4'b1 << a, other_opcode(1'b1), records);
    slot = records[0].qprobe.slot;
    model.stray_beat(slice, slot);
    send_beat(b, slice, slot, 0);
    wait_link_empty(b);
    response = answer(records[0]);
    response.data = 1'b1;
    send_resp(a, response);
    send_beat(a, slice, slot, 0);
    send_beat(a, slice, slot, 1);
    wait_link_empty(a);
    step(20);

    // data from two quadrants, with the second quadrant's beats held back until the slot's next
    // holder has it
    manual_probe(slice, (4'b1 << a) | (4'b1 << b), other_opcode(1'b1), records);
    slot = records[0].qprobe.slot;
    response = answer(records[record_for(records, a)]);
    response.data = 1'b1;
    send_resp(a, response);
    send_beat(a, slice, slot, 0);
    send_beat(a, slice, slot, 1);
    response = answer(records[record_for(records, b)]);
    response.data = 1'b1;
    send_resp(b, response);
    wait_slot_free(slice, slot);
    hold_slot(slice, a, slot, holder);
    send_beat(b, slice, slot, 1);
    send_beat(b, slice, slot, 0);
    wait_link_empty(b);
    response = answer(holder);
    response.data = 1'b1;
    send_resp(a, response);
    send_beat(a, slice, slot, 0);
    send_beat(a, slice, slot, 1);
    wait_link_empty(a);
    step(20);

    // beats for a probe without a slot carry slot 0, and reach the line of the probe that holds it
    hold_slot(slice, b, 0, holder);
    manual_probe(slice, 4'b1 << a, other_opcode(1'b0), records);
    response = answer(records[0]);
    response.data = 1'b1;
    send_resp(a, response);
    send_beat(a, slice, records[0].qprobe.slot, 1);
    send_beat(a, slice, records[0].qprobe.slot, 0);
    wait_link_empty(a);
    response = answer(holder);
    response.data = 1'b1;
    send_resp(b, response);
    send_beat(b, slice, 0, 0);
    send_beat(b, slice, 0, 1);
    wait_link_empty(b);
    step(20);

    // beats for slots that no probe holds
    settle_slice(slice);
    while (!model.tile_idle(slice))
      step();
    for (int i = 0; i < 4; i++)
      send_beat(rng.range(0, 3), slice, rng.range(0, 31), rng.range(0, 1));
    for (int q = 0; q < 4; q++)
      wait_link_empty(q);
    step(20);
  endtask

  task automatic run_errors();
    presp_t response;
    beat_tag_t tag;

    // directed cases on slices 0-3 while slices 4-7 carry random traffic without beats, so
    // that a link's buffer empties and a beat's turn is known
    ret_ready_pct = 80;
    axi_skew_max = 3;
    set_traffic(40, 50, 0, 40, 0);
    gen_error_pct = 10;
    gen_duplicate_pct = 10;
    // quadrants answer one probe at different times, so that some copies come while the probe
    // still waits for another quadrant
    resp_jitter = 30;
    // a probe without sharers takes an entry unseen, so none are sent here; every allocation then
    // shows on a link, and a copy is never sent after a second reuse
    gen_zero_pct = 0;
    gen_slices = 8'hF0;
    gen_mode = GEN_RANDOM;
    fork
      error_scenarios(0);
      error_scenarios(1);
      error_scenarios(2);
      error_scenarios(3);
    join
    // and the other half of the slices
    gen_slices = 8'h0F;
    fork
      error_scenarios(4);
      error_scenarios(5);
      error_scenarios(6);
      error_scenarios(7);
    join
    gen_mode = GEN_OFF;
    drain();
    $display("[%0t] copies sent while their entry held the same probe %0d, after one reuse %0d, withheld %0d",
             $time, copies_same, copies_next, copies_withheld);
    if (copies_same == 0 || copies_next == 0)
      fail("the random traffic sent no copy in one of the two windows");
    check_registers("after the error cases");

    // bits clear by writing 1 with byte 0 enabled and counters by any write, while read-only
    // registers ignore writes and address bits 1:0 are ignored
    axi_write_strobe(REG_ERR_STATUS, 32'h1F, 4'b1110);
    axi_expect(REG_ERR_STATUS, 32'(model.err_status), "ERR_STATUS after a write without byte 0");
    // the data comes three cycles after the address, then the address after the data, with
    // inverses on the bus before and after each handshake
    axi_data_late = 1'b1;
    axi_write(REG_ERR_STATUS, 32'h01);
    axi_data_late = 1'b0;
    model.err_status &= ~5'h01;
    axi_expect(REG_ERR_STATUS, 32'(model.err_status), "ERR_STATUS after clearing bit 0");
    axi_address_late = 1'b1;
    axi_write(REG_ERR_STATUS, 32'h04);
    axi_address_late = 1'b0;
    model.err_status &= ~5'h04;
    axi_expect(REG_ERR_STATUS, 32'(model.err_status), "ERR_STATUS after clearing bit 2");
    axi_write_strobe(REG_CNT_RESP_DROP, 32'h0, 4'b0000);
    model.resp_drops = 0;
    axi_expect(REG_CNT_RESP_DROP, 32'h0, "CNT_RESP_DROP after a write without strobes");
    axi_expect(REG_CNT_PROBES, 32'(model.probes), "CNT_PROBES after another counter was cleared");
    axi_write(REG_ID, 32'hFFFF_FFFF);
    axi_write(REG_CONFIG, 32'hFFFF_FFFF);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    axi_expect(REG_ID | 12'h3, ID_VALUE, "ID read with address bits 1:0 set");
    axi_expect(REG_CONFIG | 12'h1, 32'h0008_0500 + 32'(merge_entries), "CONFIG after a write");
    axi_expect(REG_BIST_CTRL, 32'h0, "BIST_CTRL");
    axi_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a write");
    // a BIST start without byte 0 starts nothing
    axi_write_strobe(REG_BIST_CTRL, 32'h1, 4'b1110);
    step(10);
    axi_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a start without byte 0");
    axi_expect(REG_STATUS, 32'h1, "STATUS after a start without byte 0");
    clear_registers();
    check_registers("after clearing");

    // four dropped responses and four dropped beats on each of several consecutive cycles
    for (int i = 0; i < 10; i++) begin
      for (int q = 0; q < 4; q++) begin
        response = '0;
        response.tile = 3'(rng.range(0, 7));
        response.entry = 6'(rng.range(0, 63));
        response.generation = 1'(rng.range(0, 1));
        void'(schedule_resp(q, response, cycle + 2 + i));
      end
    end
    for (int i = 0; i < LINK_BEATS; i++) begin
      for (int q = 0; q < 4; q++) begin
        tag.tile = 3'(rng.range(0, 7));
        tag.slot = 5'(rng.range(0, 31));
        tag.beat = 1'(rng.range(0, 1));
        schedule_beat(q, tag, rng.line_half(), cycle + 2);
      end
    end
    drain();
    // then every slice offers a probe on the same cycles
    set_traffic(0, 50, 60, 40, 10);
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < 3; i++)
        home_queue[s].push_back(random_probe(s));
    drain();
    check_registers("after events on consecutive cycles");
  endtask

  task automatic run_late_beats();
    ret_ready_pct = 60;
    ret_bursty = 1'b1;
    set_traffic(70, 80, 80, 50, 40);
    gen_error_pct = 5;
    gen_early_beat_pct = 30;
    gen_mode = GEN_RANDOM;
    step(1500);
    // with this much traffic no tile is ever idle
    axi_expect(REG_STATUS, 32'h0, "STATUS under traffic");
    step(1500);
    gen_mode = GEN_OFF;
    drain();
    check_registers("after late beats");
  endtask

  // BIST

  longint last_busy_edge;
  bit bist_poll_on;

  // keeps the last core edge at which a read showed a run under way
  task automatic bist_poller();
    logic [31:0] status;
    int id;
    bit ok;
    while (bist_poll_on) begin
      id = axi_push(1'b0, REG_BIST_STATUS, '0, 4'hF);
      axi_wait(id, status, ok);
      if (status[17])
        last_busy_edge = axi_result_core_edge[id];
    end
  endtask

  // every probe that a stream takes at the start edge or the three edges after it gets a dirty
  // answer, and the first one taken at the start edge has its beats held back until long after the
  // others are done. The drain must wait for all of their lines, so each line is returned at least
  // a March C- run (640 cycles) before done is seen.
  localparam int HELD_BEATS_DELAY = 200;
  localparam int MARCH_CYCLES = 640;

  bit stream_answer_on;
  longint stream_start_edge;
  int held_handle;

  task automatic stream_answerer();
    received_t record;
    presp_t response;
    beat_tag_t tag;
    longint taken;
    longint beat_edge;
    while (stream_answer_on) begin
      for (int s = 0; s < 4; s++) begin
        while (manual_rx[s].size() != 0 && stream_start_edge >= 0) begin
          record = manual_rx[s].pop_front();
          taken = taken_at[record.handle];
          response = answer(record);
          if (taken >= stream_start_edge && taken <= stream_start_edge + 3) begin
            response.data = 1'b1;
            beat_edge = schedule_resp(record.quad, response, cycle + 2);
            if (taken == stream_start_edge && held_handle < 0) begin
              held_handle = record.handle;
              beat_edge += HELD_BEATS_DELAY;
            end else begin
              beat_edge += rng.range(1, 30);
            end
            for (int b = 0; b < 2; b++) begin
              tag.tile = record.qprobe.tile;
              tag.slot = record.qprobe.slot;
              tag.beat = 1'(b);
              schedule_beat(record.quad, tag, rng.line_half(), beat_edge + b);
            end
          end else begin
            void'(schedule_resp(record.quad, response, cycle + rng.range(2, 6)));
          end
        end
      end
      step();
    end
  endtask

  function automatic bit offered_at(int slice, longint at_edge);
    foreach (presented_log[slice][i])
      if (presented_log[slice][i] == at_edge)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic bist_start_edges();
    int id;
    int at_start;
    logic [31:0] value;
    longint done_edge;
    longint first_testing_edge;
    longint last_draining_edge;
    longint last_busy_edge;
    longint draining_reads [$];
    longint others_done;
    bit ok;

    ret_ready_pct = 100;
    credit_delay_min = 1;
    credit_delay_max = 1;
    stream_start_edge = -1;
    held_handle = -1;
    stream_answer_on = 1'b1;
    for (int s = 0; s < 8; s++)
      presented_log[s].delete();
    taken_log.delete();
    taken_log_on = 1'b1;
    fork
      stream_answerer();
    join_none
    gen_mode = GEN_STREAM;
    step(4);
    id = axi_push(1'b1, REG_BIST_CTRL, 32'h1, 4'hF);
    while (!axi_start_edge.exists(id))
      step();
    stream_start_edge = axi_start_edge[id];
    step(8);
    gen_mode = GEN_OFF;

    // STATUS while the held beats are on their way: draining, not testing
    done_edge = 0;
    first_testing_edge = 0;
    last_draining_edge = 0;
    last_busy_edge = 0;
    while (done_edge == 0 && cycle - stream_start_edge < 4000) begin
      id = axi_push(1'b0, REG_STATUS, '0, 4'hF);
      axi_wait(id, value, ok);
      if (value[1]) begin
        last_draining_edge = axi_result_core_edge[id];
        draining_reads.push_back(last_draining_edge);
      end
      if (value[2] && first_testing_edge == 0)
        first_testing_edge = axi_result_core_edge[id];
      if (value[2:1] != 0)
        last_busy_edge = axi_result_core_edge[id];
      id = axi_push(1'b0, REG_BIST_STATUS, '0, 4'hF);
      axi_wait(id, value, ok);
      if (value[16])
        done_edge = axi_result_core_edge[id];
    end
    taken_log_on = 1'b0;
    if (done_edge == 0)
      fail($sformatf("BIST started at edge %0d with probes at its edges is not done after 4000 cycles", stream_start_edge));
    else if (value !== 32'h0001_FF00)
      fail($sformatf("BIST_STATUS %08h after a run with probes at its start edges", value));

    // each stream slice offered a probe at the start edge and the three after it
    for (int s = 0; s < 4; s++)
      for (longint e = stream_start_edge; e <= stream_start_edge + 3; e++)
        if (!offered_at(s, e))
          fail($sformatf("slice %0d offered no probe at edge %0d (start edge %0d)", s, e, stream_start_edge));

    at_start = 0;
    others_done = 0;
    foreach (taken_at[handle]) begin
      if (taken_at[handle] < stream_start_edge || taken_at[handle] > stream_start_edge + 3) begin
        if (taken_at[handle] > stream_start_edge + 3 && taken_at[handle] < last_busy_edge)
          fail($sformatf("probe taken at edge %0d, after the third edge after the start edge %0d and before the end of the test",
                         taken_at[handle], stream_start_edge));
        continue;
      end
      if (taken_at[handle] == stream_start_edge)
        at_start++;
      if (!cresp_at.exists(handle) || !line_at.exists(handle)) begin
        fail($sformatf("probe taken at edge %0d (start edge %0d) has no %s before done", taken_at[handle],
                       stream_start_edge, cresp_at.exists(handle) ? "line" : "combined response"));
        continue;
      end
      if (done_edge - line_at[handle] < MARCH_CYCLES)
        fail($sformatf("line of the probe taken at edge %0d returned at edge %0d, only %0d cycles before done at %0d",
                       taken_at[handle], line_at[handle], done_edge - line_at[handle], done_edge));
      // lines of the held line's own slice wait behind it
      if (taken_slice[handle] != taken_slice[held_handle] && line_at[handle] > others_done)
        others_done = line_at[handle];
      $display("[%0t] probe taken at start edge + %0d: combined response at %0d, line at %0d, done seen at %0d",
               $time, taken_at[handle] - stream_start_edge, cresp_at[handle], line_at[handle], done_edge);
    end
    $display("[%0t] start edge %0d, last read while draining %0d, first read while testing %0d",
             $time, stream_start_edge, last_draining_edge, first_testing_edge);
    for (int s = 0; s < 4; s++) begin
      string taken_text;
      taken_text = "";
      foreach (taken_at[handle])
        if (taken_slice[handle] == s && taken_at[handle] >= stream_start_edge && taken_at[handle] <= stream_start_edge + 3)
          taken_text = {taken_text, $sformatf(" +%0d", taken_at[handle] - stream_start_edge)};
      $display("[%0t] slice %0d offered a probe at the start edge and the three after it, taken at%s", $time, s,
               taken_text);
    end
    if (at_start == 0)
      fail($sformatf("no probe taken at the start edge %0d", stream_start_edge));
    // the drain was still on between the last other line and the first held one
    ok = 1'b0;
    if (held_handle >= 0 && line_at.exists(held_handle)) begin
      foreach (draining_reads[i])
        if (draining_reads[i] > others_done + 4 && draining_reads[i] < line_at[held_handle])
          ok = 1'b1;
      if (!ok)
        fail($sformatf("no read showed the drain between the other slices' lines (last at %0d) and the held line at %0d",
                       others_done, line_at[held_handle]));
    end
    if (first_testing_edge != 0 && first_testing_edge <= last_draining_edge)
      fail("STATUS showed the test before the end of the drain");

    // the probes held back by the drain are taken and answered after the run
    drain();
    stream_answer_on = 1'b0;
    credit_delay_min = 1;
    credit_delay_max = 4;
  endtask

  // stray beats fill all five places of every link while the banks are under test, and none of
  // them may leave. The tiles move on by one place from run to run, so over eight runs every
  // place of every link holds a beat for every bank.
  task automatic bist_full_buffers();
    logic [31:0] state;
    beat_tag_t tag;
    longint fill_edge;
    longint start;
    int id;
    bit ok;

    for (int turn = 0; turn < TILES; turn++) begin
      axi_write(REG_BIST_CTRL, 32'h1);
      start = cycle;
      do
        axi_read(REG_STATUS, state);
      while (!state[2] && cycle - start < 400);
      if (!state[2]) begin
        fail($sformatf("turn %0d: BIST never reached the test step from an idle engine", turn));
        return;
      end

      fill_edge = cycle + 1;
      credit_marker = fill_edge;
      first_credit_after = 0;
      for (int q = 0; q < QUADS; q++) begin
        for (int place = 0; place < LINK_BEATS; place++) begin
          tag.tile = 3'(LINK_BEATS * q + place + turn);
          tag.slot = 5'(rng.range(0, 31));
          tag.beat = 1'(rng.range(0, 1));
          schedule_beat(q, tag, rng.line_half(), fill_edge);
        end
      end
      step(LINK_BEATS + 8);
      id = axi_push(1'b0, REG_STATUS, '0, 4'hF);
      axi_wait(id, state, ok);
      if (!state[2])
        fail($sformatf("turn %0d: the test ended before the full link buffers were checked", turn));
      else if (first_credit_after != 0 && first_credit_after < axi_result_core_edge[id])
        fail($sformatf("turn %0d: beat credit returned at edge %0d while the banks were under test with every link buffer full",
                       turn, first_credit_after));
      credit_marker = 0;

      // after the test every held beat is dropped and its credit returned
      bist_wait_done($sformatf("full link buffers, turn %0d", turn));
      for (int q = 0; q < QUADS; q++)
        wait_link_empty(q);
    end
  endtask

  task automatic run_bist();
    logic [16:0] status;
    logic [31:0] value;
    logic [63:0] unused;
    realtime capture_time;
    int id;
    bit ok;
    longint start_edge;
    longint stray_edge;
    longint at_start;
    beat_tag_t tag;

    // from the TAP
    jtag_trst(45.0, 5.0);
    jtag_select(IR_BIST_STATUS);
    jtag_bist_status(status);
    if (status !== 17'h0)
      fail($sformatf("TAP: BIST_STATUS %05h before any run", status));
    // the start reaches the core within four core cycles of the falling edge in Update-DR
    jtag_select(IR_BIST_CTRL);
    fork
      jtag_dr(1, 64'h1, unused);
      begin
        @(jtag_update_edge);
        #(tck_half_ns + 6.0 * period_ns);
        axi_read(REG_BIST_STATUS, value);
        if (!value[17])
          fail($sformatf("BIST_STATUS %08h six core cycles after the TAP's Update-DR, expected a run", value));
      end
    join
    if (unused[0] !== 1'b0)
      fail("TAP: BIST_CTRL captured 1");
    jtag_select(IR_BIST_STATUS);
    do
      jtag_bist_status(status);
    while (!status[0]);
    if (status !== 17'h1_FE01)
      fail($sformatf("TAP: BIST_STATUS %05h after a run started from the TAP", status));
    axi_expect(REG_BIST_STATUS, 32'h0001_FF00, "BIST_STATUS after a TAP run");

    // from AXI, with a TAP capture just after the start edge, whose done is still the old one
    // and so must come with the last run's results
    capture_start_id = -1;
    fork
      jtag_capture_after_start(status, capture_time, id);
      begin
        while (capture_start_id < 0)
          step();
        axi_wait(capture_start_id, value, ok);
        axi_expect(REG_BIST_STATUS, 32'h0002_FF00, "BIST_STATUS during a run");
      end
    join
    $display("[%0t] AXI start edge %0d at %0t, TAP capture at %0t: %05h", $time, axi_start_edge[id],
             axi_start_time[id], capture_time, status);
    if (axi_start_time[id] < capture_time && capture_time - axi_start_time[id] < 2.0 * tck_half_ns) begin
      if (status !== 17'h1_FE01)
        fail($sformatf("TAP: BIST_STATUS %05h captured right after an AXI start, expected 1fe01", status));
    end else begin
      check_bist_capture(status);
    end
    bist_wait_done("AXI start");

    // TAP and AXI together; the AXI write is timed against the TAP's Update-DR
    for (int offset = -2; offset <= 2; offset += 2) begin
      jtag_select(IR_BIST_CTRL);
      fork
        jtag_dr(1, 64'h1, unused);
        begin
          @(jtag_update_edge);
          #(tck_half_ns - 4.0 * period_ns + real'(offset) * period_ns);
          id = axi_push(1'b1, REG_BIST_CTRL, 32'h1, 4'hF);
        end
      join
      step(20);
      bist_wait_done($sformatf("TAP and AXI start, offset %0d", offset));
      $display("[%0t] double start: AXI start edge %0d at %0t", $time, axi_start_edge[id], axi_start_time[id]);
      // one run only: nothing starts once it is done
      repeat (8) begin
        step(150);
        axi_read(REG_BIST_STATUS, value);
        if (value !== 32'h0001_FF00)
          fail($sformatf("BIST_STATUS %08h after a double start, expected one finished run", value));
      end
    end

    bist_start_edges();
    bist_full_buffers();

    // during traffic: a burst of dirty probes on every slice spans the start edge, until a
    // start edge also takes one
    at_start = 0;
    for (int attempt = 0; attempt < 4 && at_start == 0; attempt++) begin
      ret_ready_pct = 80;
      set_traffic(25, 100, 80, 30, 40);
      gen_zero_pct = 0;
      gen_error_pct = 0;
      gen_mode = GEN_RANDOM;
      step(300);
      gen_load_pct = 100;
      gen_depth = 3;
      step(6);
      taken_log.delete();
      taken_log_on = 1'b1;
      last_busy_edge = 0;
      id = axi_push(1'b1, REG_BIST_CTRL, 32'h1, 4'hF);
      axi_wait(id, value, ok);
      start_edge = axi_start_edge[id];
      gen_load_pct = 25;
      gen_depth = 2;

      bist_poll_on = 1'b1;
      fork
        bist_poller();
      join_none

      // stray beats during the test wait in the link buffers and are dropped after it. Their
      // slices stay paused so that no new probe reserves a slot before the beats are checked.
      begin
        logic [31:0] state;
        do
          axi_read(REG_STATUS, state);
        while (!state[2] && cycle - start_edge < 8000);
        if (!state[2])
          fail("BIST never reached the test step during traffic");
        home_pause = 8'hFF;
        stray_edge = cycle + 1;
        credit_marker = stray_edge;
        first_credit_after = 0;
        for (int t = 0; t < 8; t++) begin
          tag.tile = 3'(t);
          tag.slot = 5'(rng.range(0, 31));
          tag.beat = 1'(rng.range(0, 1));
          schedule_beat(t % 4, tag, rng.line_half(), stray_edge);
        end
        step(4);
        id = axi_push(1'b0, REG_STATUS, '0, 4'hF);
        axi_wait(id, state, ok);
        if (!state[2])
          $display("[%0t] the test ended before the stray beats could be checked", $time);
        else if (first_credit_after != 0 && first_credit_after < axi_result_core_edge[id])
          fail($sformatf("beat credit returned at edge %0d while the banks were under test", first_credit_after));
        credit_marker = 0;
      end

      while (bist_poll_on) begin
        axi_read(REG_BIST_STATUS, value);
        if (value[16])
          bist_poll_on = 1'b0;
      end
      taken_log_on = 1'b0;
      step(40);
      home_pause = '0;
      if (value !== 32'h0001_FF00)
        fail($sformatf("BIST_STATUS %08h after a run during traffic", value));
      foreach (taken_log[i]) begin
        if (taken_log[i] == start_edge)
          at_start++;
        if (taken_log[i] > start_edge + 3 && taken_log[i] < last_busy_edge)
          fail($sformatf("probe taken at edge %0d during a BIST drain or test (start edge %0d, busy until %0d)",
                         taken_log[i], start_edge, last_busy_edge));
      end
      $display("[%0t] BIST start edge %0d: %0d probes taken at that edge", $time, start_edge, at_start);
    end
    if (at_start == 0)
      fail("no start edge took a probe in four BIST starts during traffic");

    // traffic resumes on the tested banks
    set_traffic(60, 70, 80, 40, 30);
    step(600);
    gen_mode = GEN_OFF;
    drain();
    check_registers("after BIST");
  endtask

  task automatic run_jtag();
    logic [63:0] value;
    logic [3:0] captured;
    logic [63:0] pattern;

    // IDCODE from the first edge after release
    jtag_trst(30.0, 2.0);
    jtag_idcode("from the first edge after TRST");
    jtag_idcode("on a second scan");

    // BYPASS, then other codes, which select it too
    for (int i = 0; i < 5; i++) begin
      logic [3:0] codes [5];
      codes = '{IR_BYPASS, 4'b0000, 4'b0110, 4'b1010, 4'b0011};
      jtag_select(codes[i]);
      pattern = {rng.word(), rng.word()};
      jtag_dr(40, pattern, value);
      if (value[0] !== 1'b0 || value[39:1] !== pattern[38:0])
        fail($sformatf("TAP: IR %b shifted %h for %h, expected a one-bit bypass",
                       codes[i], value[39:0], pattern[39:0]));
    end

    // BYPASS from the first edge after another TRST
    jtag_trst(40.0, 12.0);
    jtag_select(IR_BYPASS);
    pattern = {rng.word(), rng.word()};
    jtag_dr(16, pattern, value);
    if (value[0] !== 1'b0 || value[15:1] !== pattern[14:0])
      fail($sformatf("TAP: BYPASS after TRST shifted %h", value[15:0]));

    // scans that pause in the middle, and ones that capture and update with no shift
    jtag_select(IR_BIST_STATUS);
    jtag_capture_only(1'b1);
    jtag_dr_paused(32, 13, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("TAP: IDCODE read with a pause gave %08h, after an instruction update with no shift", value[31:0]));
    jtag_ir_paused(IR_BYPASS, captured);
    if (captured !== 4'b0001)
      fail($sformatf("TAP: Capture-IR gave %b in a paused scan", captured));
    pattern = {rng.word(), rng.word()};
    jtag_dr_paused(24, 7, pattern, value);
    if (value[0] !== 1'b0 || value[23:1] !== pattern[22:0])
      fail($sformatf("TAP: BYPASS with a pause shifted %h", value[23:0]));
    jtag_select(IR_BIST_CTRL);
    jtag_capture_only(1'b0);
    step(20);
    axi_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after an update of BIST_CTRL with its captured 0");

    // Test-Logic-Reset through TMS selects IDCODE again
    repeat (5)
      tck_idle_step(1'b1);
    tck_idle_step(1'b0);
    jtag_idcode("after reset through TMS");
  endtask

  // tdo changes only on a falling edge of tck or with TRST
  realtime tck_fall_time;
  bit tdo_check_on;
  always @(negedge tap_tck)
    tck_fall_time = $realtime;
  always @(tap_tdo) begin
    if (tdo_check_on && tap_trst_n && $realtime != tck_fall_time)
      fail("TAP: tdo changed away from a falling edge of tck");
  end

  // top of the run

  real watchdog_us;

  initial begin
    errors = 0;
    cycle = 0;
    axi_cycle = 0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed) * 7919 + longint'(test_name.len()) * 104729 + longint'(test_name[0]));
    model = new(56);
    merge_entries = 56;

    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    jtag_abort = 1'b0;
    tdo_check_on = 1'b0;
    tck_fall_time = 0;
    probe_valid_q = '0;
    ret_ready_q = '0;
    resp_valid_q = '0;
    data_valid_q = '0;
    probe_credit_q = '0;
    resp_copy_q = '0;
    copies_same = 0;
    copies_next = 0;
    copies_withheld = 0;
    home_pause = '0;
    credit_hold = '0;
    ret_bursty = 1'b0;
    for (int s = 0; s < 8; s++) begin
      ret_burst_left[s] = 0;
      probe_drive[s] = '0;
      taken_edge[s] = 0;
      taken_count[s] = 0;
      taken_handle[s] = -1;
      cresp_edge[s] = 0;
      cresp_txn[s] = '0;
      txn_counter[s] = 12'(s * 512);
    end
    for (int q = 0; q < 4; q++) begin
      resp_drive[q] = '0;
      data_drive[q] = '0;
      tag_drive[q] = '0;
      probe_outstanding[q] = 0;
      beat_credits[q] = LINK_BEATS;
    end
    address_counter = 0;
    last_taken_edge = 0;
    last_activity_edge = 0;
    planned_edge = 0;
    last_credit_edge = 0;
    last_busy_edge = 0;
    taken_log_on = 1'b0;
    credit_marker = 0;
    first_credit_after = 0;
    bist_poll_on = 1'b0;
    window_start = -1;
    window_end = -1;
    window_probes = 0;
    window_beats = 0;
    offer_pct = 100;
    beat_delay_max = 1;
    offered_probes = 0;
    offered_beats = 0;
    overdue_probes = '{0, 0};
    overdue_beats = '{0, 0};
    longest_probe_wait = 0;
    longest_beat_wait = 0;
    link_log_on = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    axi_low_edges = 0;
    axi_high_edges = 0;
    axi_next_id = 0;
    axi_state = AXI_IDLE;
    axi_ready_pct = 100;
    axi_skew_max = 0;
    axi_data_late = 1'b0;
    axi_address_late = 1'b0;
    axi_aw_wait = 0;
    axi_w_wait = 0;
    axi_awvalid_q = 1'b0;
    axi_wvalid_q = 1'b0;
    axi_arvalid_q = 1'b0;
    axi_bready_q = 1'b0;
    axi_rready_q = 1'b0;
    axi_awaddr_q = '0;
    axi_wdata_q = '0;
    axi_wstrb_q = '0;
    axi_araddr_q = '0;
    axi_traffic_on = 1'b0;
    round_trip = 96;
    resp_jitter = 0;
    credit_delay_min = 1;
    credit_delay_max = 4;
    ret_ready_pct = 100;
    gen_mode = GEN_OFF;
    gen_start = 0;
    set_traffic(0, 0, 0, 0, 0);

    // every domain starts in reset
    repeat (6)
      @(posedge axi_clk);
    #(period_ns / 3.0);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    step(4);
    start_run();

    case (test_name)
      "workload": run_workload();
      "throughput": run_throughput();
      "bank_order": run_bank_order();
      "latency": run_latency();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_tap": run_reset_tap();
      "errors": run_errors();
      "late_beats": run_late_beats();
      "bist": run_bist();
      "jtag": begin
        tdo_check_on = 1'b1;
        run_jtag();
      end
      default: fail($sformatf("no run named %s", test_name));
    endcase

    if (errors == 0) begin
      $display("run %s: %0d core cycles, %0d probes taken", test_name, cycle, model.probes);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  end

  // watchdog, about three times the longest run that passes
  initial begin
    watchdog_us = 15.0;
    #1;
    if (test_name == "jtag" || test_name == "bist" || test_name == "reset_tap" || test_name == "reset_core")
      watchdog_us = 50.0;
    #(watchdog_us * 1000.0 - 1.0);
    $display("BENCH FAIL: watchdog after %0.0f us in run %s", watchdog_us, test_name);
    $error("watchdog");
    $finish;
  end

endmodule
