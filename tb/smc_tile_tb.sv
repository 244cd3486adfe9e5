`timescale 1ns/1ps

module smc_tile_tb;

  import smc_pkg::*;
  import smc_ref_pkg::*;

  real period_ns;
  logic core_clk;
  logic rst_n;

  logic probe_valid;
  logic probe_ready;
  logic [127:0] probe_data;
  logic cresp_valid;
  logic [95:0] cresp_data;
  logic [3:0] qprobe_valid;
  logic [3:0] qprobe_ready;
  logic [319:0] qprobe_data;
  logic [3:0] presp_valid;
  logic [191:0] presp_data;
  logic slot_rsv_valid;
  logic [4:0] slot_rsv_index;
  logic slot_rel_valid;
  logic [4:0] slot_rel_index;
  logic slot_ret_valid;
  logic [4:0] slot_ret_index;
  logic slot_ret_ready;
  logic slot_free_valid;
  logic [4:0] slot_free_index;
  logic probe_hold;
  logic tile_idle;
  logic evt_probe;
  logic evt_cresp;
  logic [3:0] evt_resp_drop;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  smc_tile dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .probe_valid(probe_valid),
    .probe_ready(probe_ready),
    .probe_data(probe_data),
    .cresp_valid(cresp_valid),
    .cresp_data(cresp_data),
    .qprobe_valid(qprobe_valid),
    .qprobe_ready(qprobe_ready),
    .qprobe_data(qprobe_data),
    .presp_valid(presp_valid),
    .presp_data(presp_data),
    .slot_rsv_valid(slot_rsv_valid),
    .slot_rsv_index(slot_rsv_index),
    .slot_rel_valid(slot_rel_valid),
    .slot_rel_index(slot_rel_index),
    .slot_ret_valid(slot_ret_valid),
    .slot_ret_index(slot_ret_index),
    .slot_ret_ready(slot_ret_ready),
    .slot_free_valid(slot_free_valid),
    .slot_free_index(slot_free_index),
    .probe_hold(probe_hold),
    .tile_idle(tile_idle),
    .evt_probe(evt_probe),
    .evt_cresp(evt_cresp),
    .evt_resp_drop(evt_resp_drop),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  string test_name;
  int seed;
  smc_random rng;
  smc_ref_model model;
  int errors;
  longint cycle;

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

  initial begin
    core_clk = 1'b0;
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // the top's side of the tile

  typedef struct {
    int dirty_quad;
    bit [3:0] data_quads;
    bit [3:0] error_quads;
    bit manual;
  } intent_t;

  typedef struct {
    int quad;
    qprobe_t qprobe;
    int handle;
    longint at_edge;
  } received_t;

  // places for taken probes that have no entry yet, besides the input register
  localparam int WAITING_PLACES = 24;
  // a fan-out queue's output register and its held probe
  localparam int FANOUT_PLACES = 2;
  localparam longint ADDRESS_SPREAD = 64'h9E_3779_B97F;
  localparam int STRESS_CYCLES = 24000;

  // one tile's share of the engine's peak: a single-quadrant probe on each of the four links every
  // cycle is four probes a cycle over eight tiles, and half of them return a dirty line
  localparam real PEAK_PROBES = 0.5;
  localparam real PEAK_PER_QUAD = 0.125;
  localparam real PEAK_DIRTY = 0.25;
  // quadrant probe taken to its response at the tile: the mesh's 96 cycles, the pre-arbiter and
  // link output registers before it and the response router's register after it
  localparam int ROUND_TRIP = 99;
  // slot taken into the top's return queue to its free, as the top returns a line at the peak
  localparam int RETURN_CYCLES = 8;
  localparam int PEAK_WARM_UP = 400;
  localparam int PEAK_WINDOW = 2000;

  localparam int SLOT_FREE = 0;
  localparam int SLOT_RESERVED = 1;
  localparam int SLOT_RETURNING = 2;

  // settings of the run
  int grant_pct;
  int resp_min;
  int resp_max;
  int ret_ready_pct;
  int free_delay_min;
  int free_delay_max;
  int gen_load_pct;
  int gen_reserve_pct;
  int gen_dirty_pct;
  int gen_multi_pct;
  int gen_zero_pct;
  int gen_error_pct;
  bit gen_on;
  bit peak_on;
  longint peak_start;

  probe_t probe_queue [$];
  probe_t probe_drive;
  logic probe_valid_q;
  bit probe_withdraw;
  logic [3:0] grant_q;
  bit [3:0] grant_block;
  bit stall_bursts;
  bit [3:0] stall_on;
  int stall_left [4];
  logic ret_ready_q;
  logic hold_q;
  logic [3:0] resp_valid_q;
  presp_t resp_drive [4];
  logic free_valid_q;
  logic [4:0] free_index_q;
  presp_t resp_at [4][longint];
  int free_at [longint];
  received_t manual_rx [$];
  intent_t intent [logic [39:0]];
  longint address_counter;
  logic [11:0] txn_counter;

  int slot_state [32];
  longint taken_edge [int];
  longint taken_last;
  int taken_handle;
  longint taken_count;
  longint cresp_last;
  logic [11:0] cresp_last_txn;
  int cresps_per_txn [logic [11:0]];
  int undefined_cresps;
  longint qprobe_first [int];
  longint evt_probes;
  longint evt_cresps;
  longint evt_drops [4];
  bit hold_sampled;
  bit reset_sampled;
  longint quiet_edges;
  bit slots_busy_before;
  bit slots_busy_last;
  longint last_activity_edge;
  longint planned_edge;
  longint slot_freed_edge;
  longint reservations;
  longint qprobes_sent [4];
  longint qprobe_last_edge [4];

  // measurement
  longint window_start;
  longint window_end;
  realtime window_start_ns;
  realtime window_end_ns;
  longint window_probes;
  longint window_qprobes [4];
  longint window_resps [4];
  longint window_cresps;
  longint window_dirty;
  longint window_reserved;
  longint window_returned;
  longint window_freed;
  longint window_released;

  assign probe_valid = probe_valid_q;
  assign probe_data = probe_drive;
  assign qprobe_ready = grant_q;
  assign slot_ret_ready = ret_ready_q;
  assign probe_hold = hold_q;
  assign presp_valid = resp_valid_q;
  assign slot_free_valid = free_valid_q;
  assign slot_free_index = free_index_q;
  for (genvar q = 0; q < 4; q++) begin : g_resp
    assign presp_data[48*q +: 48] = resp_drive[q];
  end

  function automatic intent_t plain_intent();
    intent_t value;
    value.dirty_quad = -1;
    value.data_quads = '0;
    value.error_quads = '0;
    value.manual = 1'b0;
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

  function automatic probe_t new_probe(logic [3:0] quads, logic [3:0] opcode, intent_t plan);
    probe_t probe;
    logic [15:0] sub_vector;
    probe = '0;
    for (int q = 0; q < 4; q++) begin
      if (quads[q]) begin
        sub_vector = rng.word();
        if (sub_vector == 0)
          sub_vector = 16'h8000;
        probe.sharers[16*q +: 16] = sub_vector;
      end
    end
    // an odd multiplier keeps the addresses distinct and sets their upper bits too
    probe.address = 40'(address_counter * ADDRESS_SPREAD);
    address_counter++;
    probe.txn_id = txn_counter;
    txn_counter++;
    probe.opcode = opcode;
    probe.requester = 6'(rng.range(0, 63));
    intent[probe.address] = plan;
    return probe;
  endfunction

  function automatic probe_t random_probe();
    logic [3:0] quads;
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
    plan = plain_intent();
    for (int q = 0; q < 4; q++) begin
      if (quads[q] && rng.chance(gen_dirty_pct))
        plan.data_quads[q] = 1'b1;
      if (quads[q] && rng.chance(gen_error_pct))
        plan.error_quads[q] = 1'b1;
    end
    return new_probe(quads, other_opcode(with_slot), plan);
  endfunction

  // the quadrants in turn, with every other probe dirty and each quadrant dirty on half of its own
  function automatic probe_t peak_probe(longint number);
    int quad;
    bit dirty;
    intent_t plan;
    quad = int'(number % 4);
    dirty = ((number + number / 4) % 2) == 0;
    plan = plain_intent();
    plan.data_quads[quad] = dirty;
    return new_probe(4'b1 << quad, other_opcode(dirty), plan);
  endfunction

  function automatic bit in_window(longint now);
    return now >= window_start && now < window_end;
  endfunction

  function automatic longint schedule_resp(int quad, presp_t response, longint at_edge);
    if (at_edge <= planned_edge)
      at_edge = planned_edge + 1;
    while (resp_at[quad].exists(at_edge))
      at_edge++;
    resp_at[quad][at_edge] = response;
    return at_edge;
  endfunction

  function automatic void quadrant_receive(int quad, qprobe_t qprobe, int handle, longint now);
    intent_t plan;
    presp_t response;
    received_t record;
    plan = plain_intent();
    if (intent.exists(qprobe.address))
      plan = intent[qprobe.address];
    if (plan.manual) begin
      record.quad = quad;
      record.qprobe = qprobe;
      record.handle = handle;
      record.at_edge = now;
      manual_rx.push_back(record);
      return;
    end
    response = '0;
    // the tile ignores the tile field of a response
    response.tile = 3'(rng.range(0, 7));
    response.entry = qprobe.entry;
    response.generation = qprobe.generation;
    response.sub_vector = qprobe.sub_vector & 16'(rng.word());
    response.data = plan.data_quads[quad];
    response.error = plan.error_quads[quad];
    void'(schedule_resp(quad, response, now + rng.range(resp_min, resp_max)));
  endfunction

  function automatic bit slots_busy();
    for (int k = 0; k < 32; k++)
      if (slot_state[k] != SLOT_FREE)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void partner_reset();
    probe_queue.delete();
    for (int q = 0; q < 4; q++)
      resp_at[q].delete();
    free_at.delete();
    manual_rx.delete();
    for (int k = 0; k < 32; k++)
      slot_state[k] = SLOT_FREE;
    model.reset();
    probe_valid_q <= 1'b0;
    resp_valid_q <= '0;
    free_valid_q <= 1'b0;
    ret_ready_q <= 1'b0;
    grant_q <= '0;
  endfunction

  always @(posedge core_clk) begin : partners
    longint now;
    cresp_t cresp;
    qprobe_t qprobe;
    smc_txn txn;
    bit has_slot;
    bit busy;
    bit active;
    int handle;
    longint target;

    now = cycle;
    cycle <= cycle + 1;
    active = 1'b0;

    // the tile registers rst_n once, so its outputs are low from the edge after the first one
    // that samples rst_n low, up to the first one that samples it high
    if (reset_sampled && (probe_ready || cresp_valid || qprobe_valid != 0 || slot_rsv_valid ||
                          slot_rel_valid || slot_ret_valid))
      fail($sformatf("output high in reset (ready %b cresp %b qprobe %b rsv %b rel %b ret %b)",
                     probe_ready, cresp_valid, qprobe_valid, slot_rsv_valid, slot_rel_valid, slot_ret_valid));
    reset_sampled = !rst_n;

    if (!rst_n) begin
      partner_reset();
      slots_busy_before = 1'b0;
      slots_busy_last = 1'b0;
      hold_sampled = hold_q;
    end else begin
      // slot reservations, before the quadrant probes that carry them
      if (slot_rsv_valid) begin
        rsv_free: assert (slot_state[slot_rsv_index] == SLOT_FREE)
          else fail($sformatf("slot %0d reserved while still in use", slot_rsv_index));
        slot_state[slot_rsv_index] = SLOT_RESERVED;
        reservations++;
        active = 1'b1;
      end

      // combined response, with its release command in the same cycle
      if (cresp_valid) begin
        cresp = cresp_data;
        txn = model.txn_for_cresp(0, cresp);
        has_slot = txn != null && txn.has_slot;
        if (txn != null && txn.handle == model.undefined_cresp[0])
          undefined_cresps++;
        else
          cresps_per_txn[cresp.txn_id]++;
        check(model.cresp_seen(0, cresp));
        if (has_slot && !cresp.data) begin
          if (!slot_rel_valid)
            fail($sformatf("combined response for txn_id %03h without data gave no slot release", cresp.txn_id));
          else if (txn.learned && slot_rel_index != txn.slot)
            fail($sformatf("release of slot %0d, the probe held slot %0d", slot_rel_index, txn.slot));
        end else if (slot_rel_valid) begin
          fail($sformatf("slot release %0d with a combined response that needs none", slot_rel_index));
        end
        cresp_last = now;
        cresp_last_txn = cresp.txn_id;
        active = 1'b1;
      end else if (slot_rel_valid) begin
        fail($sformatf("slot release %0d without a combined response", slot_rel_index));
      end
      if (slot_rel_valid) begin
        if (slot_state[slot_rel_index] != SLOT_RESERVED)
          fail($sformatf("release of slot %0d, which is not reserved", slot_rel_index));
        slot_state[slot_rel_index] = SLOT_FREE;
        slot_freed_edge = now;
      end

      // the head of the return queue, taken when the top starts the line
      if (slot_ret_valid && ret_ready_q) begin
        check(model.return_slot_taken(0, slot_ret_index));
        if (slot_state[slot_ret_index] != SLOT_RESERVED)
          fail($sformatf("return of slot %0d, which is not reserved", slot_ret_index));
        slot_state[slot_ret_index] = SLOT_RETURNING;
        target = now + rng.range(free_delay_min, free_delay_max);
        while (free_at.exists(target))
          target++;
        free_at[target] = slot_ret_index;
        active = 1'b1;
      end
      if (free_valid_q) begin
        slot_state[free_index_q] = SLOT_FREE;
        slot_freed_edge = now;
        active = 1'b1;
      end

      // probe taken, never after an edge that sampled the hold
      if (probe_valid_q && probe_ready) begin
        if (hold_sampled)
          fail("probe taken after the tile sampled probe_hold");
        taken_handle = model.probe_taken(0, probe_drive);
        taken_edge[taken_handle] = now;
        taken_last = now;
        taken_count++;
        active = 1'b1;
      end
      hold_sampled = hold_q;

      // quadrant probes, whose slot must be reserved while they are valid
      for (int q = 0; q < 4; q++) begin
        if (qprobe_valid[q]) begin
          qprobe = qprobe_data[80*q +: 80];
          if (reserves_slot(qprobe.opcode) && slot_state[qprobe.slot] != SLOT_RESERVED)
            fail($sformatf("quadrant %0d probe carries slot %0d, which is not reserved", q, qprobe.slot));
          if (grant_q[q]) begin
            if (qprobe.tile !== 3'd0)
              fail($sformatf("quadrant %0d probe with tile field %0d", q, qprobe.tile));
            check(model.qprobe_seen(0, q, qprobe, handle));
            qprobes_sent[q]++;
            qprobe_last_edge[q] = now;
            if (handle >= 0 && !qprobe_first.exists(handle))
              qprobe_first[handle] = now;
            quadrant_receive(q, qprobe, handle, now);
            active = 1'b1;
          end
        end
      end

      // partial responses delivered at this edge
      for (int q = 0; q < 4; q++) begin
        if (resp_valid_q[q]) begin
          void'(model.presp_sent(0, q, resp_drive[q]));
          active = 1'b1;
        end
      end

      // events
      if (evt_probe)
        evt_probes++;
      if (evt_cresp)
        evt_cresps++;
      for (int q = 0; q < 4; q++)
        if (evt_resp_drop[q])
          evt_drops[q]++;

      // the peak's events in the measured window
      if (now == window_start)
        window_start_ns = $realtime;
      if (now == window_end)
        window_end_ns = $realtime;
      if (in_window(now)) begin
        if (probe_valid_q && probe_ready)
          window_probes++;
        for (int q = 0; q < 4; q++) begin
          if (qprobe_valid[q] && grant_q[q])
            window_qprobes[q]++;
          if (resp_valid_q[q])
            window_resps[q]++;
        end
        if (cresp_valid) begin
          window_cresps++;
          if (cresp.data)
            window_dirty++;
        end
        if (slot_rsv_valid)
          window_reserved++;
        if (slot_rel_valid)
          window_released++;
        if (slot_ret_valid && ret_ready_q)
          window_returned++;
        if (free_valid_q)
          window_freed++;
      end

      // tile_idle is registered from the state that an edge leaves, so it shows the state
      // after the edge before last
      busy = 1'b0;
      if (model.live[0].first(handle)) begin
        do begin
          if (taken_edge.exists(handle) && taken_edge[handle] < now - 1)
            busy = 1'b1;
        end while (model.live[0].next(handle));
      end
      if ((busy || slots_busy_before) && tile_idle)
        fail("tile_idle high while the tile holds a probe or a slot");
      if (!busy && !slots_busy() && model.outstanding(0) == 0 && !probe_valid_q)
        quiet_edges++;
      else
        quiet_edges = 0;
      if (quiet_edges > 3 && !tile_idle)
        fail("tile_idle low while the tile is empty");
      slots_busy_before = slots_busy_last;
      slots_busy_last = slots_busy();

      if (active)
        last_activity_edge = now;

      // next cycle's inputs
      if (gen_on && probe_queue.size() < 2 && rng.chance(gen_load_pct))
        probe_queue.push_back(random_probe());
      if (peak_on && (now - peak_start) % 2 == 0)
        probe_queue.push_back(peak_probe((now - peak_start) / 2));
      if (probe_valid_q && !probe_ready && !probe_withdraw) begin
        probe_valid_q <= 1'b1;
      end else if (probe_queue.size() > 0) begin
        probe_drive <= probe_queue.pop_front();
        probe_valid_q <= 1'b1;
      end else begin
        probe_valid_q <= 1'b0;
      end

      planned_edge = now + 1;
      for (int q = 0; q < 4; q++) begin
        // with bursts on, each quadrant withholds its grant for stretches of up to 10 cycles
        if (stall_bursts) begin
          if (stall_left[q] > 0) begin
            stall_left[q]--;
          end else begin
            stall_on[q] = !stall_on[q] && rng.chance(30);
            stall_left[q] = rng.range(1, 10);
          end
        end
        grant_q[q] <= rng.chance(grant_pct) && !grant_block[q] && !(stall_bursts && stall_on[q]);
        if (resp_at[q].exists(now + 1)) begin
          resp_drive[q] <= resp_at[q][now + 1];
          resp_valid_q[q] <= 1'b1;
          resp_at[q].delete(now + 1);
        end else begin
          resp_valid_q[q] <= 1'b0;
        end
      end

      // a line can start only once its combined response is out
      ret_ready_q <= rng.chance(ret_ready_pct) && model.lines_owed(0) > 0;
      if (free_at.exists(now + 1)) begin
        free_valid_q <= 1'b1;
        free_index_q <= 5'(free_at[now + 1]);
        free_at.delete(now + 1);
      end else begin
        free_valid_q <= 1'b0;
      end
    end
  end

  // common steps

  task automatic step(int count = 1);
    repeat (count)
      @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  function automatic bit bench_idle();
    if (!model.tile_idle(0) || probe_queue.size() != 0 || probe_valid_q || slots_busy() || free_at.num() != 0)
      return 1'b0;
    for (int q = 0; q < 4; q++)
      if (resp_at[q].num() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain(int limit = 20000);
    longint start;
    start = cycle;
    while (!(bench_idle() && cycle - last_activity_edge > 6 && quiet_edges > 4)) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("drain: still busy after %0d cycles, %0d probes open", limit, model.outstanding(0)));
        return;
      end
    end
  endtask

  task automatic check_events(string when);
    $display("[%0t] %s: probes %0d, combined responses %0d, responses dropped %0d %0d %0d %0d",
             $time, when, model.probes, model.cresps, model.resp_drops_per_quad[0],
             model.resp_drops_per_quad[1], model.resp_drops_per_quad[2], model.resp_drops_per_quad[3]);
    if (evt_probes != model.probes)
      fail($sformatf("%s: %0d evt_probe pulses for %0d probes", when, evt_probes, model.probes));
    if (evt_cresps != model.cresps)
      fail($sformatf("%s: %0d evt_cresp pulses for %0d combined responses", when, evt_cresps, model.cresps));
    for (int q = 0; q < 4; q++)
      if (evt_drops[q] != model.resp_drops_per_quad[q])
        fail($sformatf("%s: %0d evt_resp_drop[%0d] pulses for %0d drops", when, evt_drops[q], q,
                       model.resp_drops_per_quad[q]));
    if (!tile_idle)
      fail($sformatf("%s: tile_idle low (quiet %0d, ret %b %0d, qprobe %b)", when, quiet_edges, slot_ret_valid, slot_ret_index, qprobe_valid));
  endtask

  task automatic wait_manual(int count, output received_t records [$]);
    longint start;
    start = cycle;
    while (manual_rx.size() < count) begin
      step();
      if (cycle - start > 200) begin
        fail($sformatf("no quadrant probe after 200 cycles (%0d of %0d)", manual_rx.size(), count));
        break;
      end
    end
    records = manual_rx;
    manual_rx.delete();
  endtask

  task automatic manual_probe(logic [3:0] quads, logic [3:0] opcode, output received_t records [$]);
    intent_t plan;
    plan = plain_intent();
    plan.manual = 1'b1;
    probe_queue.push_back(new_probe(quads, opcode, plan));
    wait_manual($countones(quads), records);
  endtask

  function automatic presp_t answer(received_t record);
    presp_t response;
    response = '0;
    response.tile = 3'(rng.range(0, 7));
    response.entry = record.qprobe.entry;
    response.generation = record.qprobe.generation;
    response.sub_vector = record.qprobe.sub_vector & 16'(rng.word());
    return response;
  endfunction

  function automatic int record_for(received_t records [$], int quad);
    foreach (records[i])
      if (records[i].quad == quad)
        return i;
    return 0;
  endfunction

  // answer every manual quadrant probe, a few per cycle, until no probe is open or offered.
  // With bad set, each entry first gets a response from every quadrant it did not probe and
  // one of the other generation, which must all be dropped.
  task automatic answer_all(int data_pct, int error_pct, bit bad = 1'b0);
    presp_t response;
    longint start;
    start = cycle;
    while (model.outstanding(0) != 0 || manual_rx.size() != 0 || probe_queue.size() != 0 || probe_valid_q) begin
      while (manual_rx.size() != 0) begin
        response = answer(manual_rx[0]);
        if (bad && model.txn_of(0, manual_rx[0].handle) != null &&
            $countones(model.txn_of(0, manual_rx[0].handle).expected) == 1) begin
          for (int other = 1; other < 4; other++)
            void'(schedule_resp((manual_rx[0].quad + other) % 4, response, cycle + 1));
          response.generation = ~response.generation;
          void'(schedule_resp(manual_rx[0].quad, response, cycle + 1));
          response.generation = ~response.generation;
        end
        response.data = rng.chance(data_pct);
        response.error = rng.chance(error_pct);
        void'(schedule_resp(manual_rx[0].quad, response, cycle + rng.range(4, 9)));
        manual_rx.delete(0);
      end
      step();
      if (cycle - start > 5000) begin
        fail($sformatf("%0d probes still open after 5000 cycles", model.outstanding(0)));
        break;
      end
    end
  endtask

  // queue probes and wait until the tile has taken all of them
  task automatic offer_all(probe_t probes [$]);
    longint start;
    longint target;
    target = taken_count + probes.size();
    foreach (probes[i])
      probe_queue.push_back(probes[i]);
    start = cycle;
    while (taken_count < target) begin
      step();
      if (cycle - start > 200) begin
        fail($sformatf("%0d of %0d probes not taken after 200 cycles", target - taken_count, probes.size()));
        return;
      end
    end
  endtask

  // remove the record of a manual quadrant probe by its address
  function automatic bit take_record(logic [39:0] address, output received_t record);
    record.qprobe = '0;
    foreach (manual_rx[i]) begin
      if (manual_rx[i].qprobe.address == address) begin
        record = manual_rx[i];
        manual_rx.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // one grant for a quadrant whose grant is withheld
  task automatic grant_once(int quad);
    grant_block[quad] = 1'b0;
    step();
    grant_block[quad] = 1'b1;
  endtask

  task automatic send_resp(int quad, presp_t response, int delay = 1);
    void'(schedule_resp(quad, response, cycle + delay));
    step(delay + 1);
  endtask

  task automatic set_traffic(int load, int reserve, int dirty, int multi);
    gen_load_pct = load;
    gen_reserve_pct = reserve;
    gen_dirty_pct = dirty;
    gen_multi_pct = multi;
    gen_zero_pct = 3;
    gen_error_pct = 3;
  endtask

  // Probes for one quadrant offered back to back, with its grant always high. Each reserves a
  // slot, so that its allocation shows as a reservation one edge later, and the fan-out queue's
  // fill after an edge is the count of reservations seen by the next edge less the quadrant
  // probes taken up to that edge.
  task automatic single_quadrant_stream(int quad, int count);
    longint sent_start;
    longint reserved_start;
    longint sent_before;
    longint first_sent;
    longint span;
    longint fill;
    longint most;
    longint start;

    grant_pct = 100;
    resp_min = 2;
    resp_max = 4;
    sent_start = qprobes_sent[quad];
    reserved_start = reservations;
    for (int i = 0; i < count; i++)
      probe_queue.push_back(new_probe(4'b1 << quad, other_opcode(1'b1), plain_intent()));
    sent_before = 0;
    first_sent = -1;
    most = 0;
    start = cycle;
    while (qprobes_sent[quad] - sent_start < count) begin
      step();
      fill = (reservations - reserved_start) - sent_before;
      if (fill > most)
        most = fill;
      fanout_bound: assert (fill <= FANOUT_PLACES)
        else fail($sformatf("quadrant %0d fan-out queue holds %0d probes", quad, fill));
      sent_before = qprobes_sent[quad] - sent_start;
      if (first_sent < 0 && sent_before > 0)
        first_sent = qprobe_last_edge[quad];
      if (cycle - start > 4 * count) begin
        fail($sformatf("%0d of %0d probes for quadrant %0d sent after %0d cycles", sent_before, count, quad, 4 * count));
        return;
      end
    end
    span = qprobe_last_edge[quad] - first_sent + 1;
    $display("[%0t] %0d probes for quadrant %0d sent in %0d cycles, at most %0d in its fan-out queue", $time, count, quad,
             span, most);
    if (span < 3 * count / 2 - 1 || span > 3 * count / 2 + 1)
      fail($sformatf("%0d probes for one quadrant sent in %0d cycles, expected two in three cycles", count, span));
    resp_min = 2;
    resp_max = 40;
    drain();
  endtask

  // runs

  task automatic run_basic();
    received_t records [$];
    presp_t response;
    longint probe_latency;
    longint combine_latency;
    longint last_resp;
    logic [3:0] quads;

    // latency with no contention
    grant_pct = 100;
    probe_latency = 0;
    combine_latency = 0;
    for (int trial = 0; trial < 8; trial++) begin
      quads = (trial < 4) ? (4'b1 << trial) : 4'(rng.range(1, 15));
      manual_probe(quads, other_opcode(trial % 2 == 1), records);
      foreach (records[i])
        if (records[i].at_edge - taken_last > probe_latency)
          probe_latency = records[i].at_edge - taken_last;
      last_resp = 0;
      foreach (records[i]) begin
        response = answer(records[i]);
        last_resp = schedule_resp(records[i].quad, response, cycle + 1 + ((trial >= 6) ? 2 * i : 0));
      end
      while (cresp_last <= last_resp)
        step();
      if (cresp_last - last_resp > combine_latency)
        combine_latency = cresp_last - last_resp;
      step(5);
    end
    $display("tile latency: probe to quadrant probe %0d cycles, last response to combined response %0d cycles",
             probe_latency, combine_latency);
    if (probe_latency > 4)
      fail($sformatf("probe to quadrant probe takes %0d cycles, at most 4 allowed", probe_latency));
    if (combine_latency > 5)
      fail($sformatf("last response to combined response takes %0d cycles, at most 5 allowed", combine_latency));

    single_quadrant_stream(0, 200);

    // random traffic with stalled grants and returns
    grant_pct = 70;
    ret_ready_pct = 60;
    set_traffic(80, 50, 30, 50);
    gen_on = 1'b1;
    step(1500);

    // a reset in the middle of traffic clears the tile
    @(posedge core_clk);
    rst_n <= 1'b0;
    gen_on = 1'b0;
    step(5);
    @(posedge core_clk);
    rst_n <= 1'b1;
    step(3);
    evt_probes = 0;
    evt_cresps = 0;
    for (int q = 0; q < 4; q++)
      evt_drops[q] = 0;
    if (!tile_idle)
      fail("tile_idle low after a reset");
    gen_on = 1'b1;
    step(1500);
    gen_on = 1'b0;
    drain();
    check_events("after random traffic");

    // probes on every cycle, late answers and quadrants that stall in bursts keep the entries
    // and waiting places full, so that probes pass one another from every place
    set_traffic(100, 60, 30, 30);
    gen_zero_pct = 10;
    resp_min = 60;
    resp_max = 120;
    ret_ready_pct = 20;
    grant_pct = 90;
    stall_bursts = 1'b1;
    gen_on = 1'b1;
    step(STRESS_CYCLES);
    gen_on = 1'b0;
    stall_bursts = 1'b0;
    stall_on = '0;
    ret_ready_pct = 100;
    drain();
    check_events("after traffic that kept the input full");
  endtask

  // entries filled, then one entry reused back to back
  task automatic run_reuse();
    received_t held [$];
    received_t records [$];
    received_t last;
    presp_t response;
    presp_t stale;
    longint first_count;
    int filled;
    int oldest;
    presp_t first_answer;
    probe_t first;
    intent_t plan;
    int entries;
    int reused;
    int quad;
    int sent;
    longint start;
    longint backlog;
    probe_t single [$];
    bit [63:0] seen_entries;

    grant_pct = 100;
    plan = plain_intent();
    plan.manual = 1'b1;

    // a lone probe to one quadrant gives exactly one combined response
    manual_probe(4'b1 << rng.range(0, 3), other_opcode(1'b0), records);
    void'(schedule_resp(records[0].quad, answer(records[0]), cycle + 1));
    step(30);
    if (model.cresps != 1 || cresps_per_txn.num() != 1)
      fail($sformatf("%0d combined responses for one probe", model.cresps));

    // with no answers, probes offered one at a time fill the entries, until one is not sent and
    // waits in the input register
    seen_entries = '0;
    first_count = taken_count;
    start = cycle;
    do begin
      sent = manual_rx.size();
      single.delete();
      single.push_back(new_probe(4'b1 << rng.range(0, 3), other_opcode(1'b0), plan));
      offer_all(single);
      step(8);
      if (cycle - start > 1000) begin
        fail($sformatf("entries still free after %0d probes taken with no answer", taken_count - first_count));
        return;
      end
    end while (manual_rx.size() > sent);

    // with every entry held, probes offered back to back fill the 24 places, so that of 26 probes,
    // the one in the input register included, 25 are taken before ready falls
    backlog = taken_count;
    for (int i = 0; i < WAITING_PLACES + 1; i++)
      probe_queue.push_back(new_probe(4'b1 << rng.range(0, 3), other_opcode(1'b0), plan));
    while (!(probe_valid_q && !probe_ready)) begin
      step();
      if (probe_queue.size() == 0 && !probe_valid_q) begin
        fail($sformatf("ready still high after %0d probes taken with every entry held", taken_count - backlog + 1));
        return;
      end
    end
    probe_queue.delete();
    $display("[%0t] with every entry held, %0d of %0d probes taken before ready fell", $time, taken_count - backlog + 1,
             WAITING_PLACES + 2);
    if (taken_count - backlog + 1 != WAITING_PLACES + 1)
      fail($sformatf("with every entry held, %0d probes taken before ready fell, expected the input register and %0d places",
                     taken_count - backlog + 1, WAITING_PLACES));
    filled = int'(taken_count - first_count);
    step(100);
    if (taken_count - first_count != filled)
      fail($sformatf("%0d probes taken while every entry and waiting place was full", taken_count - first_count - filled));
    entries = manual_rx.size();
    wait_manual(entries, held);
    foreach (held[i]) begin
      if (seen_entries[held[i].qprobe.entry])
        fail($sformatf("entry %0d given to two probes", held[i].qprobe.entry));
      seen_entries[held[i].qprobe.entry] = 1'b1;
    end
    $display("tile holds %0d merge entries and took %0d probes before ready fell", entries, filled);
    if (entries < 24 || entries > 56)
      fail($sformatf("%0d merge entries, outside 24 to 56", entries));
    if (filled != entries + 1 + WAITING_PLACES)
      fail($sformatf("ready fell after %0d probes with %0d entries, expected the input register and %0d waiting places more",
                     filled, entries, WAITING_PLACES));

    // the oldest waiting probe takes the freed entry, and the place it leaves takes the probe on
    // offer, while answering at once frees the entry again
    last = held[0];
    void'(schedule_resp(last.quad, answer(last), cycle + 1));
    held.delete(0);
    for (reused = 0; reused < 40; reused++) begin
      oldest = model.oldest_unsent(0);
      first_count = taken_count;
      wait_manual(1, records);
      if (records[0].qprobe.entry != last.qprobe.entry)
        fail($sformatf("entry %0d taken, only entry %0d was free", records[0].qprobe.entry, last.qprobe.entry));
      if (records[0].handle != oldest)
        fail($sformatf("the freed entry went to probe %0d, while probe %0d waited longer", records[0].handle, oldest));
      step();
      if (taken_count != first_count + 1)
        fail($sformatf("%0d probes taken for one entry freed", taken_count - first_count));
      if (records[0].qprobe.generation == last.qprobe.generation)
        fail($sformatf("entry %0d reused with the same generation bit", last.qprobe.entry));
      // the previous use's response again, which must be dropped
      stale = answer(last);
      void'(schedule_resp(last.quad, stale, cycle + 1));
      void'(schedule_resp(records[0].quad, answer(records[0]), cycle + 1 + (reused % 3)));
      probe_queue.push_back(new_probe(4'b1 << rng.range(0, 3), other_opcode(reused % 2 == 0), plan));
      last = records[0];
    end

    // a probe to quadrant q, then one without sharers, then another to q: the third has the first
    // one's generation again, merges a copy of the first one's answer and drops its own as a
    // repeat. The interface leaves that combined response undefined, so only its arrival is checked.
    quad = rng.range(0, 3);
    first = new_probe(4'b1 << quad, other_opcode(1'b0), plan);
    probe_queue.push_back(first);
    probe_queue.push_back(new_probe(4'b0, other_opcode(1'b0), plain_intent()));
    probe_queue.push_back(new_probe(4'b1 << quad, other_opcode(1'b0), plan));
    do begin
      wait_manual(1, records);
      if (records[0].qprobe.entry != last.qprobe.entry)
        fail($sformatf("entry %0d taken, only entry %0d was free", records[0].qprobe.entry, last.qprobe.entry));
      first_answer = answer(records[0]);
      void'(schedule_resp(records[0].quad, first_answer, cycle + 1));
      last = records[0];
    end while (records[0].qprobe.address != first.address);
    wait_manual(1, records);
    if (records[0].qprobe.entry != last.qprobe.entry || records[0].qprobe.generation != last.qprobe.generation)
      fail($sformatf("entry %0d generation %0d taken after a probe without sharers, expected entry %0d generation %0d",
                     records[0].qprobe.entry, records[0].qprobe.generation, last.qprobe.entry, last.qprobe.generation));
    $display("[%0t] entry %0d generation %0d again after two reuses: copy sent on quadrant %0d", $time,
             records[0].qprobe.entry, records[0].qprobe.generation, quad);
    model.expect_undefined_cresp(0, records[0].handle);
    void'(schedule_resp(quad, first_answer, cycle + 1));
    void'(schedule_resp(quad, answer(records[0]), cycle + 3));
    start = cycle;
    while (undefined_cresps == 0 && cycle - start < 50)
      step();
    if (undefined_cresps != 1)
      fail($sformatf("%0d combined responses for the probe that merged a copy", undefined_cresps));
    last = records[0];

    // all held entries answered, several in one cycle, then whatever waited in the input
    foreach (held[i])
      void'(schedule_resp(held[i].quad, answer(held[i]), cycle + 2 + i / 4));
    while (model.outstanding(0) != 0 || probe_queue.size() != 0 || probe_valid_q) begin
      step();
      while (manual_rx.size() != 0) begin
        void'(schedule_resp(manual_rx[0].quad, answer(manual_rx[0]), cycle + 1));
        manual_rx.delete(0);
      end
    end
    drain();

    // every entry and waiting place filled again with all quadrants, then with one quadrant in
    // turn, so that each entry both expects and skips each quadrant
    for (int fill = 0; fill < 4; fill++) begin
      for (int i = 0; i < filled + 3; i++)
        probe_queue.push_back(new_probe((fill == 0) ? 4'hF : (4'b1 << ((i + fill) % 4)), other_opcode(1'b0), plan));
      step(filled + 20);
      answer_all(20, 20, fill != 0);
    end
    drain();
    check_events("after reuse");

    // one combined response per transaction, the undefined one included
    foreach (cresps_per_txn[id])
      if (cresps_per_txn[id] != 1)
        fail($sformatf("%0d combined responses for txn_id %03h", cresps_per_txn[id], id));
    if (cresps_per_txn.num() + undefined_cresps != model.probes)
      fail($sformatf("%0d transactions answered for %0d probes", cresps_per_txn.num() + undefined_cresps, model.probes));
  endtask

  task automatic run_errors();
    received_t records [$];
    presp_t response;
    int a;
    int b;
    int c;

    grant_pct = 100;
    ret_ready_pct = 100;

    for (int round = 0; round < 6; round++) begin
      a = rng.range(0, 3);
      b = (a + rng.range(1, 3)) % 4;
      c = 0;
      while (c == a || c == b)
        c++;

      // responses for entries that are free, one past the last included
      response = '0;
      response.entry = 6'(rng.range(56, 63));
      send_resp(rng.range(0, 3), response);
      response.entry = 6'(rng.range(0, 63));
      response.generation = 1'(rng.range(0, 1));
      if (model.entry_free(0, response.entry))
        send_resp(rng.range(0, 3), response);

      // wrong generation, a quadrant that was not probed, a repeated quadrant, error bits
      manual_probe((4'b1 << a) | (4'b1 << b), other_opcode(round % 2 == 0), records);
      response = answer(records[record_for(records, a)]);
      response.generation = ~response.generation;
      send_resp(a, response);
      send_resp(c, answer(records[record_for(records, a)]));
      response = answer(records[record_for(records, a)]);
      response.error = 1'(round % 2);
      send_resp(a, response);
      send_resp(a, answer(records[record_for(records, a)]));
      // the last response and a copy in the cycles around the pick
      response = answer(records[record_for(records, b)]);
      void'(schedule_resp(b, response, cycle + 1));
      void'(schedule_resp(b, response, cycle + 2 + round % 3));
      step(12);

      // data bits: from two quadrants, on an entry with and without a slot, in one cycle or apart
      manual_probe((4'b1 << a) | (4'b1 << b) | (4'b1 << c), other_opcode(round < 3), records);
      foreach (records[i]) begin
        response = answer(records[i]);
        response.data = (records[i].quad != c);
        void'(schedule_resp(records[i].quad, response, cycle + 1 + ((round % 2 == 0) ? 0 : i)));
      end
      step(12);

      // four responses on one entry in one cycle, with a duplicate of each one cycle later
      manual_probe(4'hF, other_opcode(1'b1), records);
      foreach (records[i]) begin
        response = answer(records[i]);
        response.data = (i == round % 4);
        response.error = (i == 3);
        void'(schedule_resp(records[i].quad, response, cycle + 1));
        void'(schedule_resp(records[i].quad, response, cycle + 2));
      end
      step(12);
    end
    drain();
    check_events("after the error cases");
  endtask

  // With exactly one slot free, A takes it as it passes the input register, and B, taken at the
  // next edge for another quadrant, must then wait for a freed slot rather than share A's or go
  // without one, while C, which needs no slot, leaves behind A. The other slots are held either by
  // probes left unanswered or by lines that the top does not take.
  task automatic last_slot_race(int qa, int qb, int qc, logic [3:0] opcode_a, logic [3:0] opcode_b,
                                logic [3:0] opcode_c, bit in_return_order);
    received_t held [$];
    received_t record_a;
    received_t record_b;
    received_t record_c;
    probe_t probes [$];
    presp_t response;
    intent_t plan;
    int free_slot;
    int handle;
    longint start;
    longint freed_before;
    longint first_freed;
    bit found_a;
    bit found_c;

    grant_pct = 100;
    plan = plain_intent();
    plan.manual = 1'b1;

    // all slots but one held
    ret_ready_pct = in_return_order ? 0 : 100;
    for (int i = 0; i < SLOTS - 1; i++)
      probe_queue.push_back(new_probe(4'b1 << rng.range(0, 3), other_opcode(1'b1), plan));
    wait_manual(SLOTS - 1, held);
    if (in_return_order) begin
      foreach (held[i]) begin
        response = answer(held[i]);
        response.data = 1'b1;
        void'(schedule_resp(held[i].quad, response, cycle + 1 + i / 4));
      end
      held.delete();
      start = cycle;
      while (model.lines_owed(0) < SLOTS - 1 && cycle - start < 100)
        step();
    end
    step(5);
    free_slot = -1;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_state[k] == SLOT_FREE) begin
        if (free_slot >= 0)
          fail($sformatf("slots %0d and %0d free, expected one", free_slot, k));
        free_slot = k;
      end
    end

    // A, B and C taken at consecutive edges
    handle = model.next_handle;
    probes.push_back(new_probe(4'b1 << qa, opcode_a, plan));
    probes.push_back(new_probe(4'b1 << qb, opcode_b, plan));
    probes.push_back(new_probe(4'b1 << qc, opcode_c, plan));
    offer_all(probes);
    if (taken_edge[handle + 1] != taken_edge[handle] + 1 || taken_edge[handle + 2] != taken_edge[handle] + 2)
      fail($sformatf("A, B and C taken at edges %0d, %0d and %0d, expected consecutive edges",
                     taken_edge[handle], taken_edge[handle + 1], taken_edge[handle + 2]));

    // A takes the free slot and C passes B
    found_a = 1'b0;
    found_c = 1'b0;
    start = cycle;
    while (!(found_a && found_c) && cycle - start < 20) begin
      step();
      if (!found_a)
        found_a = take_record(probes[0].address, record_a);
      if (!found_c)
        found_c = take_record(probes[2].address, record_c);
    end
    if (!found_a)
      fail($sformatf("A for quadrant %0d not sent with slot %0d free", qa, free_slot));
    else if (record_a.qprobe.slot != free_slot)
      fail($sformatf("A carries slot %0d, only slot %0d was free", record_a.qprobe.slot, free_slot));
    if (!found_c)
      fail($sformatf("C for quadrant %0d not sent within 20 cycles behind B", qc));
    else if (record_c.at_edge - taken_edge[handle + 2] > 4)
      fail($sformatf("C for quadrant %0d sent %0d cycles after it was taken", qc, record_c.at_edge - taken_edge[handle + 2]));
    step(30);
    if (take_record(probes[1].address, record_b))
      fail($sformatf("B for quadrant %0d sent with slot %0d at edge %0d while no slot was free",
                     qb, record_b.qprobe.slot, record_b.at_edge));
    $display("[%0t] last slot %0d: A (quadrant %0d) taken at edge %0d and sent with slot %0d at edge %0d, C (quadrant %0d) sent at edge %0d, B (quadrant %0d) still waiting at edge %0d",
             $time, free_slot, qa, taken_edge[handle], record_a.qprobe.slot, record_a.at_edge, qc, record_c.at_edge,
             qb, cycle);

    // a slot freed, which B takes, while A keeps its own
    freed_before = slot_freed_edge;
    first_freed = 0;
    if (in_return_order) begin
      ret_ready_pct = 100;
    end else begin
      void'(schedule_resp(held[0].quad, answer(held[0]), cycle + 1));
      held.delete(0);
    end
    start = cycle;
    while (record_b.qprobe.address != probes[1].address && cycle - start < 100) begin
      step();
      if (first_freed == 0 && slot_freed_edge > freed_before)
        first_freed = slot_freed_edge;
      void'(take_record(probes[1].address, record_b));
    end
    if (record_b.qprobe.address != probes[1].address)
      fail($sformatf("B for quadrant %0d not sent after a slot was freed", qb));
    else if (first_freed == 0 || record_b.at_edge <= first_freed)
      fail($sformatf("B sent at edge %0d, before a slot was freed", record_b.at_edge));
    else if (record_b.qprobe.slot == record_a.qprobe.slot)
      fail($sformatf("B carries slot %0d, which A still holds", record_b.qprobe.slot));
    $display("[%0t] last slot %0d: first slot freed at edge %0d, B sent with slot %0d at edge %0d",
             $time, free_slot, first_freed, record_b.qprobe.slot, record_b.at_edge);

    ret_ready_pct = 100;
    void'(schedule_resp(record_a.quad, answer(record_a), cycle + 1));
    void'(schedule_resp(record_b.quad, answer(record_b), cycle + 2));
    void'(schedule_resp(record_c.quad, answer(record_c), cycle + 3));
    foreach (held[i])
      void'(schedule_resp(held[i].quad, answer(held[i]), cycle + 4 + i / 4));
    drain();
  endtask

  // the last free slot wanted by two probes at consecutive edges
  task automatic run_last_slot();
    int a;
    int b;
    int c;
    last_slot_race(0, 2, 1, OP_SHARED, OP_SHARED, OP_QUERY, 1'b0);
    last_slot_race(0, 2, 1, OP_SHARED, OP_SHARED, OP_QUERY, 1'b1);
    for (int round = 0; round < 6; round++) begin
      a = rng.range(0, 3);
      b = (a + rng.range(1, 3)) % 4;
      do
        c = rng.range(0, 3);
      while (c == a || c == b);
      last_slot_race(a, b, c, other_opcode(1'b1), other_opcode(1'b1), other_opcode(1'b0), round % 2 == 1);
    end
    check_events("after the last-slot cases");
  endtask

  // clean probes that reserve a slot must give it back
  task automatic run_slots();
    received_t held [$];
    received_t records [$];
    probe_t waiting;
    probe_t behind;
    probe_t passing;
    presp_t response;
    intent_t plan;
    longint start;
    int a;
    int b;
    grant_pct = 90;
    gen_on = 1'b0;
    // answers come late enough that all 32 slots are taken before the first release
    resp_min = 40;
    resp_max = 60;
    for (int i = 0; i < 40; i++)
      probe_queue.push_back(new_probe(4'b1 << rng.range(0, 3), other_opcode(1'b1), plain_intent()));
    start = cycle;
    while (probe_queue.size() != 0 || probe_valid_q) begin
      step();
      if (cycle - start > 2000) begin
        fail($sformatf("%0d of 40 clean slot-reserving probes taken", model.probes));
        break;
      end
    end
    drain();
    resp_min = 2;
    resp_max = 40;
    start = cycle;
    probe_queue.push_back(new_probe(4'b1 << rng.range(0, 3), other_opcode(1'b1), plain_intent()));
    while (probe_queue.size() != 0 || probe_valid_q) begin
      step();
      if (cycle - start > 100) begin
        fail("probe after 40 clean slot-reserving probes not taken");
        break;
      end
    end
    drain();

    // with every slot held, a probe that needs one waits and holds back the later probes for its
    // quadrant, while a probe for another quadrant passes
    grant_pct = 100;
    plan = plain_intent();
    plan.manual = 1'b1;
    a = rng.range(0, 3);
    b = (a + rng.range(1, 3)) % 4;
    for (int i = 0; i < 32; i++)
      probe_queue.push_back(new_probe(4'b1 << rng.range(0, 3), other_opcode(1'b1), plan));
    wait_manual(32, held);
    waiting = new_probe(4'b1 << a, other_opcode(1'b1), plan);
    behind = new_probe(4'b1 << a, other_opcode(1'b0), plan);
    passing = new_probe(4'b1 << b, other_opcode(1'b0), plan);
    probe_queue.push_back(waiting);
    probe_queue.push_back(new_probe(4'b0, other_opcode(1'b1), plain_intent()));
    probe_queue.push_back(behind);
    probe_queue.push_back(passing);
    wait_manual(1, records);
    foreach (records[i]) begin
      if (records[i].qprobe.address != passing.address)
        fail($sformatf("quadrant %0d probe for address %h sent while every slot was held", records[i].quad,
                       records[i].qprobe.address));
      void'(schedule_resp(records[i].quad, answer(records[i]), cycle + 1));
    end
    step(30);
    if (manual_rx.size() != 0)
      fail($sformatf("quadrant %0d probe for address %h sent while every slot was held", manual_rx[0].quad,
                     manual_rx[0].qprobe.address));

    // one slot freed: the probe that waited for it goes, then the one behind it
    void'(schedule_resp(held[0].quad, answer(held[0]), cycle + 1));
    wait_manual(2, records);
    if (records.size() == 2 && (records[0].qprobe.address != waiting.address || records[1].qprobe.address != behind.address))
      fail($sformatf("after a slot was freed, addresses %h and %h were sent, expected %h then %h",
                     records[0].qprobe.address, records[1].qprobe.address, waiting.address, behind.address));
    else if (records.size() == 2 && records[0].qprobe.slot != held[0].qprobe.slot)
      fail($sformatf("slot %0d given out, only slot %0d was free", records[0].qprobe.slot, held[0].qprobe.slot));
    held.delete(0);
    foreach (records[i])
      void'(schedule_resp(records[i].quad, answer(records[i]), cycle + 1 + i));
    foreach (held[i])
      void'(schedule_resp(held[i].quad, answer(held[i]), cycle + 4 + i / 4));
    drain();

    // A probe that waits for a slot holds back no probe for another quadrant, from any place. It
    // takes a place among probes held back for a quadrant without grant, and once these fill the
    // other places, one of them leaves and a probe for a free quadrant takes its place. The slot
    // that each waiting probe gets stays held by its line, which the top does not take yet.
    ret_ready_pct = 0;
    for (int i = 0; i < 32; i++)
      probe_queue.push_back(new_probe(4'b1 << rng.range(0, 3), other_opcode(1'b1), plan));
    wait_manual(32, held);
    for (int place = 0; place < WAITING_PLACES; place++) begin
      probe_t probes [$];
      received_t record;
      int c;
      a = rng.range(0, 3);
      b = (a + rng.range(1, 3)) % 4;
      c = (b == (a + 1) % 4) ? (a + 2) % 4 : (a + 1) % 4;
      waiting = new_probe(4'b1 << c, other_opcode(1'b1), plan);
      passing = new_probe(4'b1 << b, other_opcode(1'b0), plan);
      grant_block[a] = 1'b1;
      for (int i = 0; i < FANOUT_PLACES + place; i++)
        probes.push_back(new_probe(4'b1 << a, other_opcode(1'b0), plan));
      probes.push_back(waiting);
      for (int i = place + 1; i < WAITING_PLACES; i++)
        probes.push_back(new_probe(4'b1 << a, other_opcode(1'b0), plan));
      offer_all(probes);
      probes.delete();
      probes.push_back(passing);
      fork
        offer_all(probes);
        begin
          step(2);
          grant_once(a);
        end
      join
      start = cycle;
      while (!take_record(passing.address, record) && cycle - start < 20)
        step();
      if (record.qprobe.address != passing.address)
        fail($sformatf("place %0d: probe for quadrant %0d not sent within 20 cycles, behind a probe waiting for a slot",
                       place, b));
      else if (record.at_edge - taken_last > 4)
        fail($sformatf("place %0d: probe for quadrant %0d sent %0d cycles after it was taken, behind a probe waiting for a slot",
                       place, b, record.at_edge - taken_last));
      if (record.qprobe.address == passing.address)
        void'(schedule_resp(record.quad, answer(record), cycle + 1));

      // the waiting probe takes the next slot freed
      void'(schedule_resp(held[0].quad, answer(held[0]), cycle + 1));
      held.delete(0);
      start = cycle;
      while (!take_record(waiting.address, record) && cycle - start < 50)
        step();
      if (record.qprobe.address != waiting.address) begin
        fail($sformatf("place %0d: probe waiting for a slot not sent after a slot was freed", place));
      end else begin
        response = answer(record);
        response.data = 1'b1;
        void'(schedule_resp(record.quad, response, cycle + 1));
      end
      grant_block[a] = 1'b0;
      start = cycle;
      while (model.outstanding(0) > held.size()) begin
        while (manual_rx.size() != 0) begin
          void'(schedule_resp(manual_rx[0].quad, answer(manual_rx[0]), cycle + 1));
          manual_rx.delete(0);
        end
        step();
        if (cycle - start > 500) begin
          fail($sformatf("place %0d: %0d probes still open after 500 cycles", place, model.outstanding(0) - held.size()));
          break;
        end
      end
    end
    ret_ready_pct = 100;
    foreach (held[i])
      void'(schedule_resp(held[i].quad, answer(held[i]), cycle + 2 + i / 4));
    drain();

    // dirty ones come back through the return queue, whose head the top holds back at times
    ret_ready_pct = 30;
    free_delay_max = 30;
    set_traffic(90, 100, 40, 30);
    gen_zero_pct = 5;
    gen_on = 1'b1;
    step(1500);
    gen_on = 1'b0;
    drain();
    check_events("after the slot cases");
  endtask

  // probe_hold stops intake, and tile_idle tells when every probe already taken is done
  task automatic run_hold();
    received_t records [$];
    intent_t plan;
    longint start;
    longint target;
    bit [4:1] idle_seen;

    grant_pct = 100;
    plan = plain_intent();
    plan.manual = 1'b1;

    // A lone probe keeps tile_idle low from the edge after the one that takes it, so also for the
    // cycle in which it is in the input register alone. Bit k is tile_idle after edge t + k, which
    // shows the state after edge t + k - 1.
    for (int round = 0; round < 4; round++) begin
      if (!tile_idle)
        fail("tile_idle low before a lone probe");
      target = taken_count + 1;
      probe_queue.push_back(new_probe(4'b1 << round, other_opcode(round % 2 == 1), plan));
      while (taken_count < target)
        step();
      for (int k = 1; k <= 4; k++) begin
        step();
        idle_seen[k] = tile_idle;
      end
      wait_manual(1, records);
      $display("[%0t] lone probe for quadrant %0d taken at edge %0d, sent at edge %0d, tile_idle %b%b%b%b after the next four edges",
               $time, round, taken_last, records[0].at_edge, idle_seen[1], idle_seen[2], idle_seen[3], idle_seen[4]);
      if (records[0].at_edge != taken_last + 3)
        fail($sformatf("lone probe sent %0d cycles after it was taken, expected 3", records[0].at_edge - taken_last));
      if (idle_seen != '0)
        fail($sformatf("tile_idle high while a lone probe waits in a place or the input register (%b%b%b%b after the next four edges)",
                       idle_seen[1], idle_seen[2], idle_seen[3], idle_seen[4]));
      void'(schedule_resp(records[0].quad, answer(records[0]), cycle + 1));
      drain();
    end

    for (int round = 0; round < 4; round++) begin
      // hold rises at the edge that takes a probe, which then waits in the input
      probe_queue.push_back(new_probe(4'b1 << round, other_opcode(round % 2 == 0), plan));
      @(posedge core_clk);
      while (!(probe_valid_q && probe_ready))
        @(posedge core_clk);
      // stimulus changes a quarter period after the edge, as everywhere in the bench, since
      // the netlist's flops take the clock through its tree and would see a change at the edge
      #(period_ns / 4.0);
      hold_q <= 1'b1;
      // offered once the hold has been sampled, so it must wait
      step(2);
      probe_queue.push_back(new_probe(4'b0011, other_opcode(1'b0), plain_intent()));
      wait_manual(1, records);
      step(20);
      if (tile_idle)
        fail("tile_idle high while a probe taken with the hold is open");
      if (probe_ready)
        fail("probe_ready high while probe_hold is high");
      void'(schedule_resp(records[0].quad, answer(records[0]), cycle + 1));
      start = cycle;
      while (!tile_idle && cycle - start < 100)
        step();
      if (!tile_idle)
        fail("tile_idle stays low after the last probe completed under hold");
      step(rng.range(1, 10));
      if (probe_queue.size() == 0 && !probe_valid_q)
        fail("the probe offered during the hold was taken");
      step();
      hold_q <= 1'b0;
      drain();
    end

    // a quadrant whose grant is withheld holds back its own probes and no others
    for (int a = 0; a < 4; a++) begin
      int b;
      int c;
      int d;
      longint first_count;
      int filled;
      b = (a + 1) % 4;
      c = (a + 2) % 4;
      d = (a + 3) % 4;
      grant_block[a] = 1'b1;
      first_count = taken_count;
      for (int i = 0; i < 4; i++)
        probe_queue.push_back(new_probe(4'b1 << a, other_opcode(i % 2 == 0), plan));
      step(20);
      if (taken_count - first_count != 4)
        fail($sformatf("quadrant %0d with no grant: %0d of 4 probes taken", a, taken_count - first_count));

      probe_queue.push_back(new_probe(4'b1 << b, other_opcode(1'b0), plan));
      wait_manual(1, records);
      foreach (records[i]) begin
        if (records[i].quad != b)
          fail($sformatf("quadrant %0d probe sent while quadrant %0d had no grant", records[i].quad, a));
        else if (records[i].at_edge - taken_last > 4)
          fail($sformatf("probe for quadrant %0d sent %0d cycles after it was taken, behind probes for quadrant %0d",
                         b, records[i].at_edge - taken_last, a));
        void'(schedule_resp(records[i].quad, answer(records[i]), cycle + 1));
      end

      // a probe for a and c waits for a, and so does a later one for c, while one for d passes
      probe_queue.push_back(new_probe((4'b1 << a) | (4'b1 << c), other_opcode(1'b0), plan));
      probe_queue.push_back(new_probe(4'b1 << c, other_opcode(1'b1), plan));
      probe_queue.push_back(new_probe(4'b1 << d, other_opcode(1'b0), plan));
      wait_manual(1, records);
      foreach (records[i]) begin
        if (records[i].quad != d)
          fail($sformatf("quadrant %0d probe sent while an older probe for quadrants %0d and %0d waited", records[i].quad, a, c));
        void'(schedule_resp(records[i].quad, answer(records[i]), cycle + 1));
      end
      step(20);
      if (manual_rx.size() != 0)
        fail($sformatf("quadrant %0d probe sent while an older probe for quadrants %0d and %0d waited", manual_rx[0].quad, a, c));
      if (tile_idle)
        fail("tile_idle high while probes wait");

      // the waiting places fill up behind quadrant a, and ready falls with the last one
      first_count = taken_count;
      start = cycle;
      while (!(probe_valid_q && !probe_ready)) begin
        if (probe_queue.size() == 0)
          probe_queue.push_back(new_probe(4'b1 << a, other_opcode(1'b0), plan));
        step();
        if (cycle - start > 100) begin
          fail($sformatf("ready still high after %0d more probes for quadrant %0d", taken_count - first_count, a));
          break;
        end
      end
      probe_queue.delete();
      filled = int'(taken_count - first_count);
      $display("quadrant %0d with no grant: ready fell with %0d probes unsent", a, model.unsent(0));
      if (model.unsent(0) != WAITING_PLACES + FANOUT_PLACES)
        fail($sformatf("quadrant %0d with no grant: ready fell with %0d probes unsent, expected %0d waiting and %0d in the fan-out queue",
                       a, model.unsent(0), WAITING_PLACES, FANOUT_PLACES));
      step(30);
      if (taken_count - first_count != filled)
        fail("probe taken while every waiting place was full");
      if (tile_idle)
        fail("tile_idle high while probes wait");

      // the offer is withdrawn for a probe to another quadrant, which finds no free place either
      probe_withdraw = 1'b1;
      probe_queue.push_back(new_probe(4'b1 << b, other_opcode(1'b0), plan));
      step();
      probe_withdraw = 1'b0;
      step(30);
      if (taken_count - first_count != filled)
        fail($sformatf("probe for quadrant %0d taken while every waiting place held a probe for quadrant %0d", b, a));

      grant_block[a] = 1'b0;
      answer_all(0, 0);
      drain();
    end

    // A probe for a free quadrant passes from every place. The places fill in order behind a
    // quadrant without grant, the oldest ones leave one at a time and are refilled, and the
    // probe for the free quadrant then takes the place that the next one leaves, with every
    // other place holding an older probe.
    for (int place = 0; place < WAITING_PLACES; place++) begin
      probe_t probes [$];
      int a;
      int b;
      int found;
      longint start;
      a = rng.range(0, 3);
      b = (a + rng.range(1, 3)) % 4;
      grant_block[a] = 1'b1;
      for (int i = 0; i < WAITING_PLACES + FANOUT_PLACES; i++)
        probes.push_back(new_probe(4'b1 << a, other_opcode(i % 3 == 0), plan));
      offer_all(probes);
      for (int k = 0; k <= place; k++) begin
        probes.delete();
        probes.push_back(new_probe((k == place) ? 4'b1 << b : 4'b1 << a, other_opcode(k % 2 == 0), plan));
        fork
          offer_all(probes);
          begin
            step(2);
            grant_once(a);
          end
        join
      end
      start = cycle;
      found = -1;
      while (found < 0 && cycle - start < 20) begin
        step();
        foreach (manual_rx[i])
          if (manual_rx[i].quad == b)
            found = i;
      end
      if (found < 0)
        fail($sformatf("place %0d: no probe for quadrant %0d within 20 cycles, with the other places waiting for quadrant %0d",
                       place, b, a));
      else if (manual_rx[found].at_edge - taken_last > 4)
        fail($sformatf("place %0d: probe for quadrant %0d sent %0d cycles after it was taken, with the other places waiting for quadrant %0d",
                       place, b, manual_rx[found].at_edge - taken_last, a));
      grant_block[a] = 1'b0;
      answer_all(0, 0);
      drain();
    end

    // hold toggled at random under traffic
    set_traffic(70, 50, 30, 40);
    grant_pct = 80;
    gen_on = 1'b1;
    repeat (40) begin
      step(rng.range(5, 40));
      hold_q <= ~hold_q;
    end
    step();
    hold_q <= 1'b0;
    gen_on = 1'b0;
    drain();
    check_events("after the hold cases");
  endtask

  function automatic real lowest(longint counts [4]);
    longint value;
    value = counts[0];
    for (int q = 1; q < 4; q++)
      if (counts[q] < value)
        value = counts[q];
    return real'(value);
  endfunction

  task automatic check_share(string name, real reached);
    $display("FIGURE %s %0.2f", name, reached);
    if (reached < 99.0)
      fail($sformatf("%s: the tile reached %0.2f%% of its share of the peak", name, reached));
  endtask

  // one tile's share of the peak workload, measured once the entries and slots are in steady use
  task automatic run_workload();
    real dirty_pct;

    grant_pct = 100;
    ret_ready_pct = 100;
    resp_min = ROUND_TRIP;
    resp_max = ROUND_TRIP;
    free_delay_min = RETURN_CYCLES;
    free_delay_max = RETURN_CYCLES;
    peak_start = cycle;
    window_start = peak_start + PEAK_WARM_UP;
    window_end = window_start + PEAK_WINDOW;
    peak_on = 1'b1;
    step(PEAK_WARM_UP + PEAK_WINDOW);
    peak_on = 1'b0;
    drain();
    check_events("after the peak workload");

    $display("peak window: %0d probes, quadrant probes %0d %0d %0d %0d, responses %0d %0d %0d %0d, %0d combined responses (%0d with data), slots %0d reserved, %0d returned, %0d freed, %0d released",
             window_probes, window_qprobes[0], window_qprobes[1], window_qprobes[2], window_qprobes[3],
             window_resps[0], window_resps[1], window_resps[2], window_resps[3], window_cresps, window_dirty,
             window_reserved, window_returned, window_freed, window_released);
    check_share("peak_probe_pct", 100.0 * real'(window_probes) / (PEAK_PROBES * PEAK_WINDOW));
    check_share("peak_qprobe_pct", 100.0 * lowest(window_qprobes) / (PEAK_PER_QUAD * PEAK_WINDOW));
    check_share("peak_resp_pct", 100.0 * lowest(window_resps) / (PEAK_PER_QUAD * PEAK_WINDOW));
    check_share("peak_cresp_pct", 100.0 * real'(window_cresps) / (PEAK_PROBES * PEAK_WINDOW));
    check_share("peak_reserve_pct", 100.0 * real'(window_reserved) / (PEAK_DIRTY * PEAK_WINDOW));
    check_share("peak_return_pct", 100.0 * real'(window_returned) / (PEAK_DIRTY * PEAK_WINDOW));
    dirty_pct = (window_cresps == 0) ? 0.0 : 100.0 * real'(window_dirty) / real'(window_cresps);
    $display("FIGURE peak_dirty_pct %0.2f", dirty_pct);
    if (dirty_pct < 49.0 || dirty_pct > 51.0)
      fail($sformatf("%0.2f%% of the combined responses carried data, half expected", dirty_pct));
    if (window_released != 0)
      fail($sformatf("%0d slots released at the peak, where every reserved slot returns a line", window_released));
    $display("FIGURE peak_start_ns %0.3f", window_start_ns);
    $display("FIGURE peak_end_ns %0.3f", window_end_ns);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    seed = 1;
    test_name = "basic";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed) * 7919 + longint'(test_name.len()) * 104729 + longint'(test_name[0]));
    model = new(56);

    rst_n = 1'b0;
    probe_valid_q = 1'b0;
    probe_withdraw = 1'b0;
    probe_drive = '0;
    grant_q = '0;
    grant_block = '0;
    stall_bursts = 1'b0;
    stall_on = '0;
    for (int q = 0; q < 4; q++)
      stall_left[q] = 0;
    ret_ready_q = 1'b0;
    hold_q = 1'b0;
    resp_valid_q = '0;
    free_valid_q = 1'b0;
    free_index_q = '0;
    for (int q = 0; q < 4; q++) begin
      resp_drive[q] = '0;
      evt_drops[q] = 0;
      qprobes_sent[q] = 0;
      qprobe_last_edge[q] = 0;
    end
    reservations = 0;
    for (int k = 0; k < 32; k++)
      slot_state[k] = SLOT_FREE;
    address_counter = 0;
    txn_counter = '0;
    taken_last = 0;
    taken_handle = -1;
    taken_count = 0;
    cresp_last = 0;
    cresp_last_txn = '0;
    undefined_cresps = 0;
    evt_probes = 0;
    evt_cresps = 0;
    hold_sampled = 1'b0;
    reset_sampled = 1'b0;
    quiet_edges = 0;
    slots_busy_before = 1'b0;
    slots_busy_last = 1'b0;
    last_activity_edge = 0;
    planned_edge = 0;
    slot_freed_edge = 0;
    grant_pct = 100;
    resp_min = 2;
    resp_max = 40;
    ret_ready_pct = 100;
    free_delay_min = 1;
    free_delay_max = 8;
    gen_on = 1'b0;
    peak_on = 1'b0;
    peak_start = 0;
    window_start = -1;
    window_end = -1;
    window_start_ns = 0;
    window_end_ns = 0;
    window_probes = 0;
    window_cresps = 0;
    window_dirty = 0;
    window_reserved = 0;
    window_returned = 0;
    window_freed = 0;
    window_released = 0;
    for (int q = 0; q < 4; q++) begin
      window_qprobes[q] = 0;
      window_resps[q] = 0;
    end
    set_traffic(0, 0, 0, 0);

    repeat (4)
      @(posedge core_clk);
    rst_n <= 1'b1;
    step(3);

    case (test_name)
      "basic": run_basic();
      "reuse": run_reuse();
      "errors": run_errors();
      "slots": run_slots();
      "last_slot": run_last_slot();
      "hold": run_hold();
      "workload": run_workload();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    if (errors == 0) begin
      $display("run %s: %0d cycles, %0d probes taken", test_name, cycle, taken_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  end

  // watchdog, several times the longest run that passes
  real watchdog_us;

  initial begin
    watchdog_us = 100.0;
    #1;
    if (test_name == "workload")
      watchdog_us = 10.0;
    #(watchdog_us * 1000.0 - 1.0);
    $display("BENCH FAIL: watchdog after %0.0f us in run %s", watchdog_us, test_name);
    $error("watchdog");
    $finish;
  end

endmodule
