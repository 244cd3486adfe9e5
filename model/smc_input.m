-- sizes
const
  PLACES: 3;
  QUADS: 2;
  ENTRIES: 2;
  SLOTS: 2;
  IDLE_CYCLES: 4;

  -- parts of the run
  MEMORY_TEST: true;
  RESET_IN_TRAFFIC: true;

  -- design variants, each one a fault
  LEAVE_WITHOUT_OPEN: false;
  KEEP_TAKEN_PLACE: false;
  NO_BLOCKING: false;
  BLOCK_ON_ANY_SHARER: false;
  NEW_PROBE_OLDEST: false;
  BLOCKED_BY_QUALIFYING_ONLY: false;
  ROOM_IGNORES_ALLOCATION: false;
  SLOT_IGNORES_RESERVATION: false;
  READY_IGNORES_ARRIVAL: false;

type
  Place: scalarset(PLACES);
  Entry: 0..ENTRIES - 1;
  Quad: scalarset(QUADS);
  Mask: array [Quad] of boolean;

  -- probes for one quadrant taken earlier and not yet sent on its link: a full fan-out queue,
  -- the input register and the older places
  Ahead: 0..PLACES + 2;

  WaitingProbe: record
    valid: boolean;
    reserves: boolean;
    mask: Mask;
    ahead: array [Quad] of Ahead;
  end;

  QueuedProbe: record
    valid: boolean;
    entry: Entry;
    ahead: Ahead;
  end;

  FanoutQueue: record
    held: QueuedProbe;
    out: QueuedProbe;
  end;

  -- unsent counts the entry's quadrant probes still in the fan-out queues
  MergeEntry: record
    in_use: boolean;
    has_slot: boolean;
    unsent: 0..QUADS;
  end;

  BistState: enum { BIST_IDLE, DRAINING, RUNNING };

var
  -- home slice, with its count of probes taken and not yet allocated
  winding_down: boolean;
  unallocated: 0..PLACES + 1;

  -- probe input
  place: array [Place] of WaitingProbe;
  older: array [Place] of array [Place] of boolean;
  count: 0..PLACES;
  ready: boolean;
  input: WaitingProbe;

  -- allocator, with the next free entry and slot computed a cycle ahead
  entry: array [Entry] of MergeEntry;
  entry_next_valid: boolean;
  entry_next: Entry;
  slots_free: 0..SLOTS;
  slot_next_valid: boolean;
  slots_returning: 0..SLOTS;

  fanout: array [Quad] of FanoutQueue;
  tile_idle: boolean;

  -- top
  bist: BistState;
  idle_cycles: 0..IDLE_CYCLES - 1;

function fanout_empty(q: Quad): boolean;
begin
  return !fanout[q].held.valid & !fanout[q].out.valid;
end;

function fanout_space(q: Quad): boolean;
begin
  return !(fanout[q].held.valid & fanout[q].out.valid);
end;

function places_taken(): 0..PLACES;
var taken: 0..PLACES;
begin
  taken := 0;
  for p: Place do
    if place[p].valid then
      taken := taken + 1;
    end;
  end;
  return taken;
end;

function entries_in_use(): 0..ENTRIES;
var used: 0..ENTRIES;
begin
  used := 0;
  for e: Entry do
    if entry[e].in_use then
      used := used + 1;
    end;
  end;
  return used;
end;

-- probes for quadrant q that the tile has taken and not yet sent on the link
function unsent(q: Quad): 0..PLACES + 3;
var probes: 0..PLACES + 3;
begin
  probes := 0;
  for p: Place do
    if place[p].valid & place[p].mask[q] then
      probes := probes + 1;
    end;
  end;
  if input.valid & input.mask[q] then
    probes := probes + 1;
  end;
  if fanout[q].held.valid then
    probes := probes + 1;
  end;
  if fanout[q].out.valid then
    probes := probes + 1;
  end;
  return probes;
end;

function slots_held(): 0..ENTRIES;
var held: 0..ENTRIES;
begin
  held := 0;
  for e: Entry do
    if entry[e].in_use & entry[e].has_slot then
      held := held + 1;
    end;
  end;
  return held;
end;

function tile_is_idle(): boolean;
begin
  return places_taken() = 0
       & !input.valid
       & entries_in_use() = 0
       & slots_free = SLOTS
       & forall q: Quad do fanout_empty(q) end;
end;

procedure clear_waiting(var probe: WaitingProbe);
begin
  probe.valid := false;
  undefine probe.reserves;
  undefine probe.mask;
  undefine probe.ahead;
end;

procedure clear_queued(var probe: QueuedProbe);
begin
  probe.valid := false;
  undefine probe.entry;
  undefine probe.ahead;
end;

procedure clear_place(p: Place);
begin
  clear_waiting(place[p]);
  for o: Place do
    undefine older[p][o];
    undefine older[o][p];
  end;
end;

procedure core_reset();
begin
  unallocated := 0;
  for p: Place do
    clear_place(p);
  end;
  count := 0;
  ready := true;
  clear_waiting(input);
  for e: Entry do
    entry[e].in_use := false;
    undefine entry[e].has_slot;
    undefine entry[e].unsent;
  end;
  entry_next_valid := false;
  undefine entry_next;
  slots_free := SLOTS;
  slot_next_valid := false;
  slots_returning := 0;
  for q: Quad do
    clear_queued(fanout[q].held);
    clear_queued(fanout[q].out);
  end;
  if MEMORY_TEST then
    tile_idle := false;
  else
    undefine tile_idle;
  end;
  bist := BIST_IDLE;
  undefine idle_cycles;
end;

function shares_quadrant(o: Place; p: Place): boolean;
begin
  return exists q: Quad do place[o].mask[q] & place[p].mask[q] end;
end;

-- an older waiting probe for a shared quadrant holds a probe back
function blocked(p: Place): boolean;
begin
  return exists o: Place do
           o != p & place[o].valid & older[o][p] & shares_quadrant(o, p)
         end;
end;

procedure push(q: Quad; e: Entry; ahead: Ahead);
begin
  -- a push into an empty queue goes straight to the output register
  if !fanout[q].held.valid & !fanout[q].out.valid then
    fanout[q].out.valid := true;
    fanout[q].out.entry := e;
    fanout[q].out.ahead := ahead;
  else
    assert !fanout[q].held.valid "quadrant probe pushed into a full fan-out queue";
    fanout[q].held.valid := true;
    fanout[q].held.entry := e;
    fanout[q].held.ahead := ahead;
  end;
end;

-- one rising edge of core_clk, with a probe taken at it when arriving is set
procedure clock_edge(arriving: boolean; reserves: boolean; mask: Mask; start: boolean;
                     finish: boolean);
var holding: boolean;
    idle_now: boolean;
    fire: boolean;
    open: boolean;
    reserve: boolean;
    room: array [Quad] of boolean;
    slot_room: boolean;
    alone: array [Place] of boolean;
    eligible: array [Place] of boolean;
    picked: Place;
    take: boolean;
    candidates: 0..ENTRIES;
    lowest: Entry;
    slot_candidates: 0..SLOTS;
    written: Place;
    free_found: boolean;
begin
  holding := bist != BIST_IDLE;
  idle_now := tile_is_idle();

  -- memory test controller
  if bist = DRAINING then
    if tile_idle & slots_free = SLOTS then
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

  -- allocation from the input register
  fire := input.valid & entry_next_valid & (slot_next_valid | !input.reserves)
          & forall q: Quad do input.mask[q] -> fanout_space(q) end;
  reserve := fire & input.reserves;
  open := !input.valid | fire;

  -- room as it will be after this edge's allocation, which pushes to the input register's
  -- quadrants and may take the slot that the allocator has ready
  for q: Quad do
    if input.valid & input.mask[q] & !ROOM_IGNORES_ALLOCATION then
      room[q] := fanout_empty(q);
    else
      room[q] := fanout_space(q);
    end;
  end;
  slot_candidates := slots_free - (slot_next_valid ? 1 : 0);
  if input.valid & input.reserves & !SLOT_IGNORES_RESERVATION then
    slot_room := slot_candidates > 0;
  else
    slot_room := slot_next_valid | slot_candidates > 0;
  end;

  -- oldest waiting probe that qualifies
  for p: Place do
    alone[p] := place[p].valid & (place[p].reserves -> slot_room)
              & forall q: Quad do place[p].mask[q] -> room[q] end;
  end;
  for p: Place do
    eligible[p] := alone[p]
                 & (NO_BLOCKING
                    | !exists o: Place do
                         o != p & place[o].valid & (older[o][p] | BLOCK_ON_ANY_SHARER)
                         & (alone[o] | !BLOCKED_BY_QUALIFYING_ONLY) & shares_quadrant(o, p)
                       end);
  end;
  take := false;
  for p: Place do
    if eligible[p] & !exists o: Place do o != p & eligible[o] & older[o][p] end then
      assert !take "two waiting probes picked at one edge";
      take := true;
      picked := p;
    end;
  end;
  if !LEAVE_WITHOUT_OPEN then
    take := take & open;
  end;

  cover take & exists o: Place do o != picked & place[o].valid & older[o][picked] end
    "a probe passes an older waiting probe";
  cover exists p: Place do
          alone[p] & exists o: Place do
                       o != p & place[o].valid & older[o][p] & shares_quadrant(o, p) & !alone[o]
                     end
        end "a probe is held back by an older probe that cannot move either";
  cover fire & exists q: Quad do
          input.mask[q] & !fanout_empty(q) & fanout_space(q)
          & exists p: Place do place[p].valid & place[p].mask[q] & !blocked(p) end
        end "a probe waits for the queue that the input register pushes to";
  cover reserve & slot_candidates = 0
        & exists p: Place do place[p].valid & place[p].reserves & !blocked(p) end
    "a probe waits for the slot that the input register takes";

  -- a new probe goes into a place that was free before this edge
  -- Free places hold nothing, so the first one in the scalarset's order stands for the RTL's
  -- lowest free record.
  free_found := false;
  for p: Place do
    if !free_found & !place[p].valid then
      free_found := true;
      written := p;
    end;
  end;

  -- next state: allocation
  if fire then
    entry[entry_next].in_use := true;
    entry[entry_next].has_slot := input.reserves;
    entry[entry_next].unsent := 0;
    for q: Quad do
      if input.mask[q] then
        push(q, entry_next, input.ahead[q]);
        entry[entry_next].unsent := entry[entry_next].unsent + 1;
      end;
    end;
    unallocated := unallocated - 1;
    clear_waiting(input);
  end;

  -- next state: the free registers, which see neither this edge's allocation nor its frees
  if fire | !entry_next_valid then
    candidates := 0;
    for e: Entry do
      if !entry[e].in_use & !(entry_next_valid & e = entry_next) then
        if candidates = 0 then
          lowest := e;
        end;
        candidates := candidates + 1;
      end;
    end;
    entry_next_valid := candidates > 0;
    if candidates > 0 then
      entry_next := lowest;
    else
      undefine entry_next;
    end;
  end;
  if reserve then
    slots_free := slots_free - 1;
  end;
  if reserve | !slot_next_valid then
    slot_next_valid := slot_candidates > 0;
  end;

  -- next state: the input register and the places
  if take then
    if open then
      input := place[picked];
    end;
    if !KEEP_TAKEN_PLACE then
      clear_place(picked);
    end;
  end;
  if arriving then
    assert free_found "probe taken with every waiting place full";
    for q: Quad do
      place[written].mask[q] := mask[q];
      if mask[q] then
        place[written].ahead[q] := unsent(q);
      end;
    end;
    place[written].valid := true;
    place[written].reserves := reserves;
    for o: Place do
      if o != written & place[o].valid then
        older[o][written] := !NEW_PROBE_OLDEST;
        older[written][o] := NEW_PROBE_OLDEST;
      end;
    end;
    unallocated := unallocated + 1;
  end;

  -- next state: occupancy and the registered ready
  if READY_IGNORES_ARRIVAL then
    ready := !holding & count - (take ? 1 : 0) != PLACES;
    count := count + (arriving ? 1 : 0) - (take ? 1 : 0);
  else
    count := count + (arriving ? 1 : 0) - (take ? 1 : 0);
    ready := !holding & count != PLACES;
  end;

  if MEMORY_TEST then
    tile_idle := idle_now;
  end;
end;

startstate "core reset"
begin
  core_reset();
  winding_down := false;
end;

-- home slice and clock edges

-- a probe goes to no quadrant, to quadrant q alone or to every quadrant
ruleset reserves: boolean; q: Quad; spread: 0..2; start: boolean do
  rule "probe taken"
    !winding_down & ready & (start -> (MEMORY_TEST & bist = BIST_IDLE))
  ==>
  var mask: Mask;
  begin
    for r: Quad do
      mask[r] := spread = 2 | (spread = 1 & r = q);
    end;
    clock_edge(true, reserves, mask, start, false);
  end;
end;

ruleset start: boolean do
  rule "clock edge"
    start -> (MEMORY_TEST & !winding_down & bist = BIST_IDLE)
  ==>
  var mask: Mask;
  begin
    for r: Quad do
      mask[r] := false;
    end;
    clock_edge(false, false, mask, start, false);
  end;
end;

rule "clock edge, memory test ends"
  bist = RUNNING
==>
var mask: Mask;
begin
  for r: Quad do
    mask[r] := false;
  end;
  clock_edge(false, false, mask, false, true);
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
  core_reset();
end;

-- links, quadrants and data path
-- Each event between two edges stands for one at the edge before, which the RTL registers, so
-- the probe input sees it at the next edge.

-- the link takes the output register at an edge, and the held probe moves up at that edge
ruleset q: Quad do
  rule "quadrant probe sent on its link"
    fanout[q].out.valid
  ==>
  var e: Entry;
  begin
    assert fanout[q].out.ahead = 0 "a quadrant probe left ahead of an earlier probe for its quadrant";
    e := fanout[q].out.entry;
    entry[e].unsent := entry[e].unsent - 1;

    fanout[q].out := fanout[q].held;
    clear_queued(fanout[q].held);

    -- every later probe for quadrant q is one place nearer the link
    if fanout[q].out.valid then
      fanout[q].out.ahead := fanout[q].out.ahead - 1;
    end;
    if input.valid & input.mask[q] then
      input.ahead[q] := input.ahead[q] - 1;
    end;
    for p: Place do
      if place[p].valid & place[p].mask[q] then
        place[p].ahead[q] := place[p].ahead[q] - 1;
      end;
    end;
  end;
end;

-- an entry is picked once its quadrants have answered, and its slot is released with it or
-- returned later with a line
ruleset e: Entry; data: boolean do
  rule "entry picked"
    entry[e].in_use & entry[e].unsent = 0 & (data -> entry[e].has_slot)
  ==>
  begin
    if entry[e].has_slot then
      if data then
        slots_returning := slots_returning + 1;
      else
        slots_free := slots_free + 1;
      end;
    end;
    entry[e].in_use := false;
    undefine entry[e].has_slot;
    undefine entry[e].unsent;
  end;
end;

rule "line returned and its slot freed"
  slots_returning > 0
==>
begin
  slots_returning := slots_returning - 1;
  slots_free := slots_free + 1;
end;

-- properties

invariant "every taken probe is held once, in a place or in the input register"
  unallocated = places_taken() + (input.valid ? 1 : 0)
  & count = places_taken();

invariant "the input register waits only for a merge entry"
  input.valid ->
    ((input.reserves -> slot_next_valid)
     & forall q: Quad do input.mask[q] -> fanout_space(q) end);

invariant "the memory test runs only with no probe, entry or slot pending"
  bist = RUNNING -> tile_is_idle();

invariant "slots are conserved"
  slots_free + slots_returning + slots_held() = SLOTS;

cover "every place and every entry is taken, with a probe in the input register"
  places_taken() = PLACES & input.valid & entries_in_use() = ENTRIES;

cover "every place, entry and slot is taken, with both fan-out queues full"
  places_taken() = PLACES & entries_in_use() = ENTRIES & slots_free = 0
  & forall q: Quad do !fanout_space(q) end;

cover "a core reset can come with a probe in every place and the input register"
  !RESET_IN_TRAFFIC | (!winding_down & places_taken() = PLACES & input.valid);

cover "the memory test drains probes taken after the hold"
  !MEMORY_TEST | (bist = DRAINING & !ready & places_taken() > 1);

cover "the memory test runs"
  !MEMORY_TEST | bist = RUNNING;

-- once the home stops sending, every waiting probe can still be allocated and the tile can
-- drain, from whatever state the home stopped in
liveness "the tile can drain after the home stops"
  !winding_down | (tile_is_idle() & bist = BIST_IDLE);
