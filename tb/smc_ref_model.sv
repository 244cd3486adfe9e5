package smc_ref_pkg;

  import smc_pkg::*;

  // xorshift generator, so that a seed gives the same run in every simulator
  class smc_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int unsigned percent);
      return range(0, 99) < percent;
    endfunction

    function logic [31:0] word();
      longint unsigned value;
      value = next();
      return value[47:16];
    endfunction

    function logic [255:0] line_half();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = word();
      return value;
    endfunction
  endclass

  // one line of a slot, kept by the return queue until its beat 1 is taken
  class smc_line;
    int tile;
    int slot;
    int owner;
    bit [1:0] written;
    // the interface leaves the data undefined, so only the line's place in the order is checked
    bit undefined;
    logic [255:0] beat [2];
  endclass

  class smc_txn;
    int handle;
    int tile;
    probe_t probe;
    bit [3:0] expected;
    bit [3:0] seen;
    bit [3:0] answered;
    bit has_slot;
    bit learned;
    int entry;
    bit generation;
    int slot;
    logic [63:0] retained;
    bit data;
    int data_bits;
    bit err_quadrant;
    bit err_no_slot;
    bit err_repeat;
    bit complete;
    smc_line line;
  endclass

  // transaction-level prediction of what the engine shows at its ports
  class smc_ref_model;
    int merge_entries;

    smc_txn live [TILES][int];
    int next_handle;
    smc_txn entry_owner [TILES][64];
    smc_line slot_line [TILES][SLOTS];
    smc_line return_queue [TILES][$];
    int return_beat [TILES];
    int unlearned [TILES];
    bit slot_tainted [TILES][SLOTS];
    int undefined_cresp [TILES];

    longint unsigned probes;
    longint unsigned cresps;
    longint unsigned resp_drops;
    longint unsigned beat_drops;
    longint unsigned lines;
    longint unsigned resp_drops_per_quad [QUADS];
    bit [4:0] err_status;

    function new(int entries);
      merge_entries = entries;
      reset();
    endfunction

    function void reset();
      for (int t = 0; t < TILES; t++) begin
        live[t].delete();
        for (int e = 0; e < 64; e++)
          entry_owner[t][e] = null;
        for (int k = 0; k < SLOTS; k++) begin
          slot_line[t][k] = null;
          slot_tainted[t][k] = 1'b0;
        end
        return_queue[t].delete();
        return_beat[t] = 0;
        unlearned[t] = 0;
        undefined_cresp[t] = -1;
      end
      clear_counters();
      err_status = '0;
    endfunction

    function void clear_counters();
      probes = 0;
      cresps = 0;
      resp_drops = 0;
      beat_drops = 0;
      lines = 0;
      for (int q = 0; q < QUADS; q++)
        resp_drops_per_quad[q] = 0;
    endfunction

    function bit [3:0] probed_quadrants(probe_t probe);
      bit [3:0] mask;
      for (int q = 0; q < QUADS; q++)
        mask[q] = |probe.sharers[16*q +: 16];
      return mask;
    endfunction

    // home side

    function int probe_taken(int tile, probe_t probe);
      smc_txn txn;
      txn = new();
      txn.handle = next_handle++;
      txn.tile = tile;
      txn.probe = probe;
      txn.expected = probed_quadrants(probe);
      txn.has_slot = reserves_slot(probe.opcode);
      txn.retained = '0;
      txn.complete = (txn.expected == 0);
      live[tile][txn.handle] = txn;
      unlearned[tile]++;
      probes++;
      return txn.handle;
    endfunction

    // the oldest live transaction of a tile that carries this txn_id
    function smc_txn find_by_txn_id(int tile, logic [11:0] txn_id);
      int handle;
      if (live[tile].first(handle)) begin
        do begin
          if (live[tile][handle].probe.txn_id == txn_id)
            return live[tile][handle];
        end while (live[tile].next(handle));
      end
      return null;
    endfunction

    // the next combined response of the tile belongs to this transaction, whatever it carries
    function void expect_undefined_cresp(int tile, int handle);
      undefined_cresp[tile] = handle;
    endfunction

    function smc_txn txn_for_cresp(int tile, cresp_t seen);
      if (undefined_cresp[tile] >= 0 && live[tile].exists(undefined_cresp[tile]) &&
          live[tile][undefined_cresp[tile]].complete)
        return live[tile][undefined_cresp[tile]];
      return find_by_txn_id(tile, seen.txn_id);
    endfunction

    function string cresp_seen(int tile, cresp_t seen);
      smc_txn txn;
      cresp_t want;
      bit undefined;
      txn = txn_for_cresp(tile, seen);
      if (txn == null)
        return $sformatf("slice %0d: combined response for txn_id 0x%03h, which has no probe outstanding",
                         tile, seen.txn_id);
      if (!txn.complete)
        return $sformatf("slice %0d: combined response for txn_id 0x%03h before quadrants %b answered",
                         tile, seen.txn_id, txn.expected & ~txn.answered);

      undefined = (txn.handle == undefined_cresp[tile]);
      if (undefined) begin
        undefined_cresp[tile] = -1;
        txn.data = txn.has_slot && seen.data;
        txn.err_quadrant = seen.err_quadrant;
        txn.err_no_slot = seen.err_data_no_slot;
        txn.err_repeat = seen.err_data_repeat;
        if (txn.line != null)
          txn.line.undefined = 1'b1;
      end

      want = '0;
      want.txn_id = txn.probe.txn_id;
      want.sharers = txn.retained;
      want.data = txn.data;
      want.err_quadrant = txn.err_quadrant;
      want.err_data_no_slot = txn.err_no_slot;
      want.err_data_repeat = txn.err_repeat;
      want.opcode = txn.probe.opcode;
      want.requester = txn.probe.requester;
      if (!undefined && seen !== want)
        return $sformatf("slice %0d: combined response %h, expected %h", tile, seen, want);

      if (txn.has_slot && txn.learned) begin
        if (txn.data)
          return_queue[tile].push_back(txn.line);
        else if (slot_line[tile][txn.slot] == txn.line)
          slot_line[tile][txn.slot] = null;
      end
      if (txn.expected == 0)
        unlearned[tile]--;
      cresps++;
      if (txn.err_quadrant)
        err_status[2] = 1'b1;
      if (txn.err_no_slot)
        err_status[3] = 1'b1;
      if (txn.err_repeat)
        err_status[4] = 1'b1;
      live[tile].delete(txn.handle);
      return "";
    endfunction

    // the return beat must be the next beat of the head line of that slice
    function string return_beat_seen(int tile, logic [255:0] data);
      smc_line line;
      int beat;
      if (return_queue[tile].size() == 0)
        return $sformatf("slice %0d: data return beat with no line owed", tile);
      line = return_queue[tile][0];
      beat = return_beat[tile];
      if (!line.written[beat])
        return $sformatf("slice %0d: beat %0d of slot %0d returned before it was written",
                         tile, beat, line.slot);
      if (!line.undefined && data !== line.beat[beat])
        return $sformatf("slice %0d: beat %0d of slot %0d returned %h, expected %h",
                         tile, beat, line.slot, data, line.beat[beat]);
      if (beat == 0) begin
        return_beat[tile] = 1;
      end else begin
        return_beat[tile] = 0;
        void'(return_queue[tile].pop_front());
        if (slot_line[tile][line.slot] == line)
          slot_line[tile][line.slot] = null;
        lines++;
      end
      return "";
    endfunction

    // the tile level sees the return-order queue as slot indices instead of lines
    function string return_slot_taken(int tile, int slot);
      smc_line line;
      if (return_queue[tile].size() == 0)
        return $sformatf("tile %0d: slot %0d left the return queue, which should be empty", tile, slot);
      line = return_queue[tile][0];
      if (line.slot != slot)
        return $sformatf("tile %0d: return queue head is slot %0d, expected slot %0d", tile, slot, line.slot);
      void'(return_queue[tile].pop_front());
      if (slot_line[tile][slot] == line)
        slot_line[tile][slot] = null;
      lines++;
      return "";
    endfunction

    // quadrant side

    // A tile sends each quadrant its probes in the order in which it took them, so a quadrant
    // probe belongs to the oldest probe still owed to that quadrant. One that overtakes is
    // reported and then matched to its own probe, so that a swap gives a single error.
    function string qprobe_seen(int tile, int quad, qprobe_t qprobe, output int handle);
      smc_txn txn;
      smc_txn oldest;
      string order_error;
      logic [15:0] sub_vector;
      int h;
      handle = -1;
      txn = null;
      oldest = null;
      order_error = "";
      if (live[tile].first(h)) begin
        do begin
          if (live[tile][h].expected[quad] && !live[tile][h].seen[quad]) begin
            if (oldest == null)
              oldest = live[tile][h];
            if (live[tile][h].probe.address == qprobe.address) begin
              txn = live[tile][h];
              break;
            end
          end
        end while (live[tile].next(h));
      end
      if (txn == null)
        return $sformatf("link %0d: quadrant probe for tile %0d address %h matches no probe",
                         quad, tile, qprobe.address);
      if (txn != oldest)
        order_error = $sformatf("link %0d: tile %0d sent the probe for address %h (txn_id %03h) ahead of address %h (txn_id %03h), taken before it",
                                quad, tile, qprobe.address, txn.probe.txn_id, oldest.probe.address, oldest.probe.txn_id);

      handle = txn.handle;
      txn.seen[quad] = 1'b1;
      sub_vector = txn.probe.sharers[16*quad +: 16];
      if (qprobe.opcode !== txn.probe.opcode)
        return $sformatf("link %0d: opcode %0d, probe had %0d", quad, qprobe.opcode, txn.probe.opcode);
      if (qprobe.sub_vector !== sub_vector)
        return $sformatf("link %0d: sub-vector %h, probe had %h", quad, qprobe.sub_vector, sub_vector);
      if (qprobe.reserved !== '0)
        return $sformatf("link %0d: reserved bits %b", quad, qprobe.reserved);
      if (!txn.has_slot && qprobe.slot !== '0)
        return $sformatf("link %0d: slot %0d for an opcode without a slot", quad, qprobe.slot);

      if (txn.learned) begin
        if (qprobe.entry != txn.entry || qprobe.generation != txn.generation ||
            (txn.has_slot && qprobe.slot != txn.slot))
          return $sformatf("link %0d: entry %0d gen %0d slot %0d, other quadrants saw entry %0d gen %0d slot %0d",
                           quad, qprobe.entry, qprobe.generation, qprobe.slot,
                           txn.entry, txn.generation, txn.slot);
        return order_error;
      end

      txn.learned = 1'b1;
      txn.entry = qprobe.entry;
      txn.generation = qprobe.generation;
      txn.slot = qprobe.slot;
      unlearned[tile]--;
      if (qprobe.entry >= merge_entries)
        return $sformatf("link %0d: entry %0d beyond the %0d merge entries", quad, qprobe.entry, merge_entries);
      if (entry_owner[tile][qprobe.entry] != null)
        return $sformatf("link %0d: tile %0d entry %0d given out while still in use", quad, tile, qprobe.entry);
      entry_owner[tile][qprobe.entry] = txn;
      if (txn.has_slot) begin
        if (slot_line[tile][qprobe.slot] != null)
          return $sformatf("link %0d: tile %0d slot %0d given out while still in use", quad, tile, qprobe.slot);
        txn.line = new();
        txn.line.tile = tile;
        txn.line.slot = qprobe.slot;
        txn.line.owner = txn.handle;
        txn.line.written = '0;
        txn.line.undefined = slot_tainted[tile][qprobe.slot];
        slot_tainted[tile][qprobe.slot] = 1'b0;
        slot_line[tile][qprobe.slot] = txn.line;
      end
      return order_error;
    endfunction

    // returns 1 when the response is merged, 0 when it is dropped
    function bit presp_sent(int tile, int quad, presp_t response);
      smc_txn txn;
      txn = entry_owner[tile][response.entry];
      if (txn == null || txn.generation != response.generation ||
          !txn.expected[quad] || txn.answered[quad]) begin
        resp_drops++;
        resp_drops_per_quad[quad]++;
        err_status[0] = 1'b1;
        return 1'b0;
      end

      txn.answered[quad] = 1'b1;
      txn.retained[16*quad +: 16] = response.sub_vector;
      if (response.error)
        txn.err_quadrant = 1'b1;
      // one line is returned whoever sent it, and a second data bit is flagged with or without a
      // slot. With data from two quadrants the line and the slot's next one are undefined, and the
      // beats of a probe without a slot name slot 0, whose next line is undefined.
      if (response.data) begin
        if (txn.data_bits != 0) begin
          txn.err_repeat = 1'b1;
          if (txn.has_slot && txn.learned) begin
            txn.line.undefined = 1'b1;
            slot_tainted[tile][txn.slot] = 1'b1;
          end
        end
        txn.data_bits++;
        if (txn.has_slot) begin
          txn.data = 1'b1;
        end else begin
          txn.err_no_slot = 1'b1;
          stray_beat(tile, 0);
        end
      end
      if (txn.answered == txn.expected) begin
        txn.complete = 1'b1;
        entry_owner[tile][response.entry] = null;
      end
      return 1'b1;
    endfunction

    // a beat that the partner rules do not allow: the line that holds its slot, or else the slot's
    // next line, is undefined
    function void stray_beat(int tile, int slot);
      if (slot_line[tile][slot] != null)
        slot_line[tile][slot].undefined = 1'b1;
      else
        slot_tainted[tile][slot] = 1'b1;
    endfunction

    // whether a copy of a response is still one that the engine must drop: its entry holds the
    // same allocation, or the next one (other generation). A free entry in the model may already
    // be allocated in the engine, so it does not count.
    function bit copy_detectable(int tile, int handle, presp_t copy);
      smc_txn owner;
      if (copy.entry >= merge_entries)
        return 1'b1;
      owner = entry_owner[tile][copy.entry];
      if (owner == null)
        return 1'b0;
      return owner.handle == handle || owner.generation != copy.generation;
    endfunction

    // returns 1 when the beat is written, 0 when it is dropped
    function bit beat_sent(beat_tag_t tag, logic [255:0] data);
      smc_line line;
      line = slot_line[tag.tile][tag.slot];
      if (line == null || line.written[tag.beat]) begin
        beat_drops++;
        err_status[1] = 1'b1;
        return 1'b0;
      end
      line.written[tag.beat] = 1'b1;
      line.beat[tag.beat] = data;
      return 1'b1;
    endfunction

    // queries

    function bit idle();
      for (int t = 0; t < TILES; t++)
        if (!tile_idle(t))
          return 1'b0;
      return 1'b1;
    endfunction

    function bit tile_idle(int tile);
      return live[tile].size() == 0 && return_queue[tile].size() == 0;
    endfunction

    // every entry and slot of the tile is known, so an injected message has one outcome
    function bit tile_settled(int tile);
      return unlearned[tile] == 0;
    endfunction

    function bit entry_free(int tile, int entry);
      return entry >= 64 || entry_owner[tile][entry] == null;
    endfunction

    function bit slot_free(int tile, int slot);
      return slot_line[tile][slot] == null;
    endfunction

    function smc_txn txn_of(int tile, int handle);
      if (live[tile].exists(handle))
        return live[tile][handle];
      return null;
    endfunction

    // probes with sharers whose quadrant probes have not shown yet, and the oldest of them
    function int unsent(int tile);
      int h;
      int count;
      count = 0;
      if (live[tile].first(h)) begin
        do begin
          if (!live[tile][h].learned && live[tile][h].expected != 0)
            count++;
        end while (live[tile].next(h));
      end
      return count;
    endfunction

    function int oldest_unsent(int tile);
      int h;
      if (live[tile].first(h)) begin
        do begin
          if (!live[tile][h].learned && live[tile][h].expected != 0)
            return h;
        end while (live[tile].next(h));
      end
      return -1;
    endfunction

    function int outstanding(int tile);
      return live[tile].size();
    endfunction

    function int lines_owed(int tile);
      return return_queue[tile].size();
    endfunction
  endclass

endpackage
