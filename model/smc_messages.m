-- sizes
const
  ENTRIES: 2;
  QUADS: 2;
  SLOTS: 2;
  PROBE_CREDITS: 1;
  IDLE_CYCLES: 4;

  -- parts of the run
  MEMORY_TEST: true;
  RESET_IN_TRAFFIC: true;
  LATE_DUPLICATES: true;
  UNRESERVED_BEATS: true;

  -- quadrant faults outside the protocol
  DUPLICATE_ANY_AGE: false;
  STRAY_BEATS_ANY_TIME: false;
  DATA_FROM_TWO_QUADRANTS: false;
  DATA_WITHOUT_SLOT: false;
  QUADRANTS_SKIP_RESET: false;

  -- design variants, each one a known fault
  DRAIN_STOPS_DATA_PATH: false;
  NO_RELEASE: false;
  RETURN_BEFORE_WRITTEN: false;
  NO_GENERATION_CHECK: false;

type
  Entry: scalarset(ENTRIES);
  Quad: scalarset(QUADS);
  Slot: scalarset(SLOTS);
  Position: 0..SLOTS - 1;
  BeatIndex: scalarset(2);
  ProbeBuffer: 0..PROBE_CREDITS - 1;

  Column: enum { NOT_EXPECTED, WAITING, ANSWERED_CLEAN, ANSWERED_DIRTY };

  -- dirty_sent counts the quadrants that answered this allocation with data
  MergeEntry: record
    busy: boolean;
    generation: boolean;
    has_slot: boolean;
    slot: Slot;
    column: array [Quad] of Column;
    queued: array [Quad] of boolean;
    dirty_sent: 0..QUADS;
  end;

  -- the tile's probe input as one waiting place, holding a taken probe that has no entry yet
  InputProbe: record
    valid: boolean;
    reserves: boolean;
    mask: array [Quad] of boolean;
  end;

  -- stale marks a message whose allocation has ended
  QuadProbe: record
    valid: boolean;
    entry: Entry;
    generation: boolean;
    reserves: boolean;
    slot: Slot;
    stale: boolean;
  end;

  Response: record
    valid: boolean;
    generation: boolean;
    dirty: boolean;
    stale: boolean;
  end;

  DuplicateResponse: record
    valid: boolean;
    quad: Quad;
    entry: Entry;
    generation: boolean;
    reuses: 0..2;
    stale: boolean;
  end;

  LineOut: record
    valid: boolean;
    slot: Slot;
    pending: array [BeatIndex] of boolean;
    stale: boolean;
  end;

  StrayBeat: record
    valid: boolean;
    slot: Slot;
    index: BeatIndex;
  end;

  SlotState: record
    reserved: boolean;
    written: array [BeatIndex] of boolean;
  end;

  BistState: enum { BIST_IDLE, DRAINING, RUNNING };

var
  -- home slice, with its count of probes taken and not yet answered
  line_order: array [Position] of Slot;
  line_count: 0..SLOTS;
  winding_down: boolean;
  outstanding: 0..ENTRIES + 1;

  -- tile
  input: InputProbe;
  ready: boolean;
  tile_idle: boolean;
  entry: array [Entry] of MergeEntry;
  slot_busy: array [Slot] of boolean;
  return_order: array [Position] of Slot;
  return_count: 0..SLOTS;

  -- top
  probe_credit: array [Quad] of 0..PROBE_CREDITS;
  slot_state: array [Slot] of SlotState;
  bist: BistState;
  idle_cycles: 0..IDLE_CYCLES - 1;

  -- quadrants and links
  quad_input: array [Quad] of array [ProbeBuffer] of QuadProbe;
  response: array [Quad] of array [Entry] of Response;
  duplicate: DuplicateResponse;
  line_out: array [Quad] of LineOut;
  stray: StrayBeat;

function busy_entries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: Entry do
    if entry[e].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

function tile_is_idle(): boolean;
begin
  return !input.valid
       & return_count = 0
       & (forall e: Entry do !entry[e].busy end)
       & (forall s: Slot do !slot_busy[s] end);
end;

function data_path_is_empty(): boolean;
begin
  return forall s: Slot do !slot_state[s].reserved end;
end;

function data_path_active(): boolean;
begin
  return bist != RUNNING & !(DRAIN_STOPS_DATA_PATH & bist = DRAINING);
end;

function probe_input_open(): boolean;
begin
  if MEMORY_TEST then
    return ready;
  else
    return !input.valid;
  end;
end;

function probes_held(q: Quad): 0..PROBE_CREDITS;
var count: 0..PROBE_CREDITS;
begin
  count := 0;
  for i: ProbeBuffer do
    if quad_input[q][i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_entry(e: Entry);
begin
  entry[e].busy := false;
  undefine entry[e].has_slot;
  undefine entry[e].slot;
  undefine entry[e].column;
  undefine entry[e].queued;
  undefine entry[e].dirty_sent;
end;

procedure clear_slot_state(s: Slot);
begin
  slot_state[s].reserved := false;
  for b: BeatIndex do
    slot_state[s].written[b] := false;
  end;
end;

procedure clear_input();
begin
  input.valid := false;
  undefine input.reserves;
  undefine input.mask;
end;

procedure clear_duplicate();
begin
  duplicate.valid := false;
  undefine duplicate.quad;
  undefine duplicate.entry;
  undefine duplicate.generation;
  undefine duplicate.reuses;
  undefine duplicate.stale;
end;

procedure clear_line_out(q: Quad);
begin
  line_out[q].valid := false;
  undefine line_out[q].slot;
  undefine line_out[q].pending;
  undefine line_out[q].stale;
end;

procedure clear_stray();
begin
  stray.valid := false;
  undefine stray.slot;
  undefine stray.index;
end;

procedure clear_quad_probe(var probe: QuadProbe);
begin
  probe.valid := false;
  undefine probe.entry;
  undefine probe.generation;
  undefine probe.reserves;
  undefine probe.slot;
  undefine probe.stale;
end;

procedure clear_response(var message: Response);
begin
  message.valid := false;
  undefine message.generation;
  undefine message.dirty;
  undefine message.stale;
end;

-- ghost state, so that a message of an ended allocation can be recognized when it lands
procedure entry_ended(e: Entry);
begin
  for q: Quad do
    for i: ProbeBuffer do
      if quad_input[q][i].valid & quad_input[q][i].entry = e then
        quad_input[q][i].stale := true;
      end;
    end;
    if response[q][e].valid then
      response[q][e].stale := true;
    end;
  end;
  if duplicate.valid & duplicate.entry = e then
    duplicate.stale := true;
  end;
end;

procedure slot_ended(s: Slot);
begin
  for q: Quad do
    if line_out[q].valid & line_out[q].slot = s then
      line_out[q].stale := true;
    end;
  end;
end;

-- core reset of the engine, the home slice and, unless they skip it, the quadrants
procedure core_reset(quadrants_too: boolean);
begin
  undefine line_order;
  line_count := 0;
  outstanding := 0;

  clear_input();
  if MEMORY_TEST then
    ready := true;
    tile_idle := false;
  else
    undefine ready;
    undefine tile_idle;
  end;
  for e: Entry do
    if !quadrants_too then
      entry_ended(e);
    end;
    clear_entry(e);
    entry[e].generation := false;
  end;
  for s: Slot do
    if !quadrants_too then
      slot_ended(s);
    end;
    slot_busy[s] := false;
    clear_slot_state(s);
  end;
  undefine return_order;
  return_count := 0;

  for q: Quad do
    probe_credit[q] := PROBE_CREDITS;
  end;
  bist := BIST_IDLE;
  undefine idle_cycles;

  if quadrants_too then
    for q: Quad do
      for i: ProbeBuffer do
        clear_quad_probe(quad_input[q][i]);
      end;
      for e: Entry do
        clear_response(response[q][e]);
      end;
      clear_line_out(q);
    end;
    clear_duplicate();
    clear_stray();
  end;
end;

procedure home_combined_response(e: Entry; data: boolean; no_slot_error: boolean;
                                 repeat_error: boolean);
begin
  assert data = (entry[e].has_slot & entry[e].dirty_sent > 0) "wrong data flag";
  assert no_slot_error = (!entry[e].has_slot & entry[e].dirty_sent > 0) "wrong err_data_no_slot";
  assert repeat_error = (entry[e].dirty_sent > 1) "wrong err_data_repeat";
  assert outstanding > 0 "combined response for a probe that was never taken";
  outstanding := outstanding - 1;

  if data then
    line_order[line_count] := entry[e].slot;
    line_count := line_count + 1;
  end;
end;

procedure home_line(s: Slot);
begin
  assert line_count > 0 "line returned with no combined response waiting for it";
  assert line_order[0] = s "line returned out of combined-response order";
  for b: BeatIndex do
    assert slot_state[s].written[b] "line returned before its beat was written";
  end;

  for i: Position do
    if i < line_count - 1 then
      line_order[i] := line_order[i + 1];
    end;
  end;
  line_count := line_count - 1;
  undefine line_order[line_count];
end;

-- the combined response leaves with the last answer, because nothing in flight can change it after that
procedure complete_if_answered(e: Entry);
var dirty_count: 0..QUADS;
    data: boolean;
    s: Slot;
begin
  if exists q: Quad do entry[e].column[q] = WAITING end then
    return;
  end;

  dirty_count := 0;
  for q: Quad do
    if entry[e].column[q] = ANSWERED_DIRTY then
      dirty_count := dirty_count + 1;
    end;
  end;
  data := entry[e].has_slot & dirty_count > 0;
  home_combined_response(e, data, !entry[e].has_slot & dirty_count > 0, dirty_count > 1);

  if entry[e].has_slot then
    s := entry[e].slot;
    if data then
      return_order[return_count] := s;
      return_count := return_count + 1;
    elsif !NO_RELEASE then
      slot_ended(s);
      slot_busy[s] := false;
      clear_slot_state(s);
    end;
  end;
  entry_ended(e);
  clear_entry(e);
end;

-- partial response into the merge entry, or dropped
procedure merge(q: Quad; e: Entry; generation: boolean; dirty: boolean; stale: boolean);
begin
  cover !LATE_DUPLICATES | (stale & entry[e].busy & entry[e].generation != generation)
    "a late duplicate meets its entry's next allocation";
  if !entry[e].busy then
    return;
  end;
  if !NO_GENERATION_CHECK & entry[e].generation != generation then
    return;
  end;
  if entry[e].column[q] != WAITING then
    return;
  end;

  assert !stale "a response of an ended allocation was merged";
  entry[e].column[q] := dirty ? ANSWERED_DIRTY : ANSWERED_CLEAN;
  complete_if_answered(e);
end;

procedure write_beat(s: Slot; b: BeatIndex; good: boolean);
begin
  cover !UNRESERVED_BEATS | (!good & !slot_state[s].reserved)
    "a beat for a slot that is not reserved is dropped";
  if slot_state[s].reserved & !slot_state[s].written[b] then
    assert good "beat written into a slot that another transaction holds";
    cover exists e: Entry do
            entry[e].busy & entry[e].has_slot & entry[e].slot = s
            & forall q: Quad do entry[e].column[q] != ANSWERED_DIRTY end
          end "a beat is written before its partial response is merged";
    cover exists i: Position do i < return_count & return_order[i] = s end
      "a beat is written after its combined response";
    slot_state[s].written[b] := true;
  end;
end;

procedure clock_edge(accepting: boolean; start: boolean; finish: boolean);
var holding: boolean;
    idle_now: boolean;
    path_empty: boolean;
begin
  holding := bist != BIST_IDLE;
  idle_now := tile_is_idle();
  path_empty := data_path_is_empty();

  if bist = DRAINING then
    if tile_idle & path_empty then
      if idle_cycles = IDLE_CYCLES - 1 then
        bist := RUNNING;
        undefine idle_cycles;
      else
        idle_cycles := idle_cycles + 1;
      end;
    else
      idle_cycles := 0;
    end;
  end;
  if start then
    bist := DRAINING;
    idle_cycles := 0;
  end;
  if finish then
    bist := BIST_IDLE;
  end;

  if MEMORY_TEST then
    ready := !holding & !input.valid & !accepting;
    tile_idle := idle_now;
  end;
end;

startstate "core reset"
begin
  core_reset(true);
  winding_down := false;
end;

-- home slice and clock edges

-- a probe goes to no quadrant, to quadrant q alone or to every quadrant
ruleset reserves: boolean; q: Quad; spread: 0..2; start: boolean do
  rule "probe accepted"
    !winding_down & probe_input_open() & (start -> (MEMORY_TEST & bist = BIST_IDLE))
  ==>
  begin
    assert !input.valid "probe accepted with the input register full";
    clock_edge(true, start, false);
    input.valid := true;
    input.reserves := reserves;
    outstanding := outstanding + 1;
    for r: Quad do
      input.mask[r] := spread = 2 | (spread = 1 & r = q);
    end;
  end;
end;

ruleset start: boolean do
  rule "clock edge"
    MEMORY_TEST & (start -> (!winding_down & bist = BIST_IDLE))
  ==>
  begin
    clock_edge(false, start, false);
  end;
end;

rule "clock edge, memory test ends"
  bist = RUNNING
==>
begin
  clock_edge(false, false, true);
end;

rule "home stops sending"
  !winding_down
==>
begin
  winding_down := true;
end;

rule "home sends again"
  winding_down & tile_is_idle() & bist = BIST_IDLE
==>
begin
  winding_down := false;
end;

rule "core reset"
  RESET_IN_TRAFFIC & !winding_down
==>
begin
  core_reset(!QUADRANTS_SKIP_RESET);
end;

-- tile

procedure allocate(e: Entry; s: Slot);
begin
  entry[e].busy := true;
  entry[e].generation := !entry[e].generation;
  entry[e].has_slot := input.reserves;
  entry[e].dirty_sent := 0;
  for q: Quad do
    entry[e].column[q] := input.mask[q] ? WAITING : NOT_EXPECTED;
    entry[e].queued[q] := input.mask[q];
  end;

  if input.reserves then
    entry[e].slot := s;
    slot_busy[s] := true;
    assert !slot_state[s].reserved "reserved a slot that the data path still holds";
    slot_state[s].reserved := true;

    -- a stray beat is taken to reach the data path before its slot is reserved again
    if !STRAY_BEATS_ANY_TIME & stray.valid & stray.slot = s then
      clear_stray();
    end;
  end;

  -- a late duplicate is taken to arrive before its entry is reused twice
  if duplicate.valid & duplicate.entry = e & duplicate.reuses < 2 then
    duplicate.reuses := duplicate.reuses + 1;
    if duplicate.reuses = 2 & !DUPLICATE_ANY_AGE then
      clear_duplicate();
    end;
  end;

  clear_input();
  complete_if_answered(e);
end;

ruleset e: Entry; s: Slot do
  rule "allocate entry and slot"
    input.valid & !entry[e].busy & (input.reserves -> !slot_busy[s])
  ==>
  begin
    allocate(e, s);
  end;
end;

ruleset e: Entry; q: Quad do
  rule "quadrant probe sent on its link"
    entry[e].busy & entry[e].queued[q] & probe_credit[q] > 0
  ==>
  var placed: boolean;
  begin
    placed := false;
    for i: ProbeBuffer do
      if !placed & !quad_input[q][i].valid then
        quad_input[q][i].valid := true;
        quad_input[q][i].entry := e;
        quad_input[q][i].generation := entry[e].generation;
        quad_input[q][i].reserves := entry[e].has_slot;
        if entry[e].has_slot then
          quad_input[q][i].slot := entry[e].slot;
        end;
        quad_input[q][i].stale := false;
        placed := true;
      end;
    end;
    assert placed "quadrant probe sent with the quadrant's buffer full";
    probe_credit[q] := probe_credit[q] - 1;
    entry[e].queued[q] := false;
  end;
end;

-- quadrants

-- a probe that reserves no slot has a slot field without meaning, and a faulty quadrant copies
-- it into its beats, so the model lets such beats name any slot
ruleset q: Quad; i: ProbeBuffer; dirty: boolean; named: Slot do
  rule "quadrant answers a probe"
    quad_input[q][i].valid
    & ((dirty & !quad_input[q][i].reserves)
       | isundefined(quad_input[q][i].slot)
       | named = quad_input[q][i].slot)
    & (dirty -> (!quad_input[q][i].stale
                 & !line_out[q].valid
                 & (quad_input[q][i].reserves | DATA_WITHOUT_SLOT)
                 & (entry[quad_input[q][i].entry].dirty_sent = 0 | DATA_FROM_TWO_QUADRANTS)))
  ==>
  var probe: QuadProbe;
  begin
    probe := quad_input[q][i];
    assert !response[q][probe.entry].valid "two responses in flight for one entry and quadrant";
    response[q][probe.entry].valid := true;
    response[q][probe.entry].generation := probe.generation;
    response[q][probe.entry].dirty := dirty;
    response[q][probe.entry].stale := probe.stale;
    if dirty then
      entry[probe.entry].dirty_sent := entry[probe.entry].dirty_sent + 1;
      line_out[q].valid := true;
      line_out[q].slot := named;
      line_out[q].stale := !probe.reserves;
      for b: BeatIndex do
        line_out[q].pending[b] := true;
      end;
    end;

    clear_quad_probe(quad_input[q][i]);
    assert probe_credit[q] < PROBE_CREDITS "probe credit count overflow";
    probe_credit[q] := probe_credit[q] + 1;
  end;
end;

ruleset q: Quad; e: Entry; keep: boolean do
  rule "partial response delivered"
    response[q][e].valid & (keep -> (LATE_DUPLICATES & !winding_down & !duplicate.valid))
  ==>
  var message: Response;
  begin
    message := response[q][e];
    clear_response(response[q][e]);

    if keep then
      duplicate.valid := true;
      duplicate.quad := q;
      duplicate.entry := e;
      duplicate.generation := message.generation;
      duplicate.reuses := 0;
      duplicate.stale := message.stale;
    end;

    merge(q, e, message.generation, message.dirty, message.stale);
  end;
end;

rule "late duplicate response delivered"
  duplicate.valid
==>
var message: DuplicateResponse;
begin
  message := duplicate;
  clear_duplicate();
  -- the duplicate carries no data flag, so that only the stale check can catch its merge
  merge(message.quad, message.entry, message.generation, false, message.stale);
end;

ruleset q: Quad; b: BeatIndex do
  rule "beat reaches the data path"
    line_out[q].valid & line_out[q].pending[b] & data_path_active()
  ==>
  begin
    write_beat(line_out[q].slot, b, !line_out[q].stale);
    line_out[q].pending[b] := false;
    if forall i: BeatIndex do !line_out[q].pending[i] end then
      clear_line_out(q);
    end;
  end;
end;

ruleset s: Slot; b: BeatIndex do
  rule "quadrant sends a beat for a slot that is not reserved"
    UNRESERVED_BEATS & !winding_down & !stray.valid & !slot_state[s].reserved
  ==>
  begin
    stray.valid := true;
    stray.slot := s;
    stray.index := b;
  end;
end;

rule "stray beat reaches the data path"
  stray.valid & data_path_active()
==>
var s: Slot;
    b: BeatIndex;
begin
  s := stray.slot;
  b := stray.index;
  clear_stray();
  write_beat(s, b, false);
end;

-- data path

rule "line returned to the home slice"
  return_count > 0
  & data_path_active()
  & (RETURN_BEFORE_WRITTEN
     | (forall b: BeatIndex do slot_state[return_order[0]].written[b] end))
==>
var s: Slot;
begin
  s := return_order[0];
  home_line(s);

  for i: Position do
    if i < return_count - 1 then
      return_order[i] := return_order[i + 1];
    end;
  end;
  return_count := return_count - 1;
  undefine return_order[return_count];

  slot_ended(s);
  clear_slot_state(s);
  slot_busy[s] := false;
end;

-- properties

invariant "a busy slot belongs to exactly one entry or return command"
  forall s: Slot do
    slot_busy[s] = slot_state[s].reserved
    & (slot_busy[s] ->
         ((exists e: Entry do entry[e].busy & entry[e].has_slot & entry[e].slot = s end)
          != (exists i: Position do i < return_count & return_order[i] = s end)))
    & (forall e1: Entry do forall e2: Entry do
         (e1 != e2 & entry[e1].busy & entry[e2].busy & entry[e1].has_slot & entry[e2].has_slot)
           -> entry[e1].slot != entry[e2].slot end end)
  end;

invariant "every taken probe waits or holds an entry, once"
  outstanding = (input.valid ? 1 : 0) + busy_entries();

invariant "probe credits match the quadrant buffers"
  forall q: Quad do
    probe_credit[q] + probes_held(q) = PROBE_CREDITS
  end;

invariant "the memory test runs only with no probe, entry or slot pending"
  bist = RUNNING ->
    (!input.valid
     & (forall e: Entry do !entry[e].busy end)
     & (forall s: Slot do !slot_busy[s] & !slot_state[s].reserved end));

cover "two lines wait for their return"
  return_count = SLOTS;

cover "the memory test drains a probe accepted after the hold"
  !MEMORY_TEST | (bist = DRAINING & input.valid & !ready);

cover "the memory test runs"
  !MEMORY_TEST | bist = RUNNING;
