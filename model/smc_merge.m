-- sizes
const
  ENTRIES: 2;
  QUADS: 4;

  -- parts of the run
  LATE_DUPLICATES: true;

  -- quadrant fault outside the protocol
  DUPLICATE_ANY_AGE: false;

  -- design variants
  PICKED_STAYS_COMPLETE: false;
  NO_GENERATION_CHECK: false;
  FREE_SEES_PICK: false;

type
  Entry: 0..ENTRIES - 1;
  Quad: scalarset(QUADS);

  Column: enum { NOT_EXPECTED, WAITING, ANSWERED };

  -- owed marks a quadrant that still has to answer this allocation
  MergeEntry: record
    in_use: boolean;
    generation: boolean;
    column: array [Quad] of Column;
    owed: array [Quad] of boolean;
  end;

  -- stale marks a response whose allocation has ended
  PortRegister: record
    valid: boolean;
    entry: Entry;
    generation: boolean;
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

  PickRegister: record
    valid: boolean;
    entry: Entry;
    generation: boolean;
  end;

  FreeRegister: record
    valid: boolean;
    index: Entry;
  end;

  InputRegister: record
    valid: boolean;
    mask: array [Quad] of boolean;
  end;

var
  entry: array [Entry] of MergeEntry;
  complete: array [Entry] of boolean;
  pick: PickRegister;
  read: PickRegister;
  pointer: Entry;
  free: FreeRegister;
  port: array [Quad] of PortRegister;
  input: InputRegister;

  duplicate: DuplicateResponse;
  waited: array [Entry] of 0..ENTRIES + 1;
  winding_down: boolean;

procedure clear_port(q: Quad);
begin
  port[q].valid := false;
  undefine port[q].entry;
  undefine port[q].generation;
  undefine port[q].stale;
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

procedure clear_input();
begin
  input.valid := false;
  undefine input.mask;
end;

function quiet(): boolean;
begin
  return !input.valid & !pick.valid & (forall e: Entry do !entry[e].in_use end);
end;

startstate "core reset"
begin
  for e: Entry do
    entry[e].in_use := false;
    entry[e].generation := false;
    undefine entry[e].column;
    for q: Quad do
      entry[e].owed[q] := false;
    end;
    complete[e] := false;
    waited[e] := 0;
  end;
  pick.valid := false;
  undefine pick.entry;
  undefine pick.generation;
  read.valid := false;
  undefine read.entry;
  undefine read.generation;
  pointer := 0;
  free.valid := false;
  undefine free.index;
  for q: Quad do
    clear_port(q);
  end;
  clear_input();
  clear_duplicate();
  winding_down := false;
end;

-- environment between two edges: what it places here is in the registers during the next cycle

-- the probe input loads the input register at an edge at which it is empty or allocates, and
-- a probe in it waits for nothing but a free entry
rule "probe waits in the input register"
  !winding_down & !input.valid
==>
begin
  input.valid := true;
  for q: Quad do
    input.mask[q] := false;
  end;
end;

ruleset q: Quad do
  rule "waiting probe names quadrant q"
    !winding_down & input.valid & !input.mask[q]
  ==>
  begin
    input.mask[q] := true;
  end;
end;

ruleset q: Quad; e: Entry; keep: boolean do
  rule "quadrant q answers entry e"
    entry[e].owed[q] & !port[q].valid & (keep -> (LATE_DUPLICATES & !winding_down & !duplicate.valid))
  ==>
  begin
    port[q].valid := true;
    port[q].entry := e;
    port[q].generation := entry[e].generation;
    port[q].stale := false;
    entry[e].owed[q] := false;

    -- the quadrant will send this response once more, later
    if keep then
      duplicate.valid := true;
      duplicate.quad := q;
      duplicate.entry := e;
      duplicate.generation := entry[e].generation;
      duplicate.reuses := 0;
      duplicate.stale := false;
    end;
  end;
end;

ruleset q: Quad do
  rule "quadrant q repeats an old response"
    duplicate.valid & duplicate.quad = q & !port[q].valid
  ==>
  begin
    port[q].valid := true;
    port[q].entry := duplicate.entry;
    port[q].generation := duplicate.generation;
    port[q].stale := duplicate.stale;
    clear_duplicate();
  end;
end;

rule "home stops sending"
  !winding_down
==>
begin
  winding_down := true;
end;

rule "home sends again"
  winding_down & quiet()
==>
begin
  winding_down := false;
end;

-- one rising edge of core_clk

rule "clock edge"
  true
==>
var accepted: array [Quad] of boolean;
    complete_next: array [Entry] of boolean;
    in_use_before: array [Entry] of boolean;
    pick_next: PickRegister;
    allocating: boolean;
    allocated: Entry;
    candidate: Entry;
    e: Entry;
begin
  for i: Entry do
    in_use_before[i] := entry[i].in_use;
  end;

  -- drop checks on the four response ports
  for q: Quad do
    accepted[q] := false;
    if port[q].valid then
      e := port[q].entry;
      if entry[e].in_use then
        if NO_GENERATION_CHECK | entry[e].generation = port[q].generation then
          accepted[q] := entry[e].column[q] = WAITING;
        else
          cover !LATE_DUPLICATES | port[q].stale "a late duplicate meets its entry's next allocation";
        end;
      else
        cover !LATE_DUPLICATES | (port[q].stale & pick.valid & pick.entry = e)
          "a late duplicate lands in the read cycle of its entry";
        cover !LATE_DUPLICATES | (port[q].stale & read.valid & read.entry = e)
          "a late duplicate lands in the cycle after the read of its entry";
      end;
    end;
  end;
  cover forall q: Quad do accepted[q] end "four answers are written in one cycle";

  -- completion compare, with this cycle's writes folded in
  for i: Entry do
    complete_next[i] := false;
    if entry[i].in_use then
      complete_next[i] := forall q: Quad do
                            entry[i].column[q] != WAITING | (accepted[q] & port[q].entry = i)
                          end;
    end;
  end;
  cover exists i: Entry do
          complete_next[i] & forall q: Quad do accepted[q] & port[q].entry = i end
        end "four answers complete one entry in one cycle";
  cover forall i: Entry do complete_next[i] & !complete[i] end "two entries become complete in one cycle";

  -- round-robin pick from the registered complete vector
  pick_next.valid := false;
  for k: Entry do
    candidate := (pointer + k) % ENTRIES;
    if !pick_next.valid & complete[candidate] then
      pick_next.valid := true;
      pick_next.entry := candidate;
      pick_next.generation := entry[candidate].generation;
    end;
  end;
  if pick_next.valid then
    e := pick_next.entry;
    assert entry[e].in_use "a completion was picked twice";
    for q: Quad do
      assert entry[e].column[q] != WAITING "an entry was picked before every expected quadrant answered";
    end;
  end;

  -- the entry picked at this edge leaves the complete vector at the same edge
  if pick_next.valid & !PICKED_STAYS_COMPLETE then
    complete_next[pick_next.entry] := false;
  end;

  -- read of the entry picked at the last edge into the combined response register
  if pick.valid then
    e := pick.entry;
    assert entry[e].generation = pick.generation "a picked entry was reallocated before its read";
    for q: Quad do
      assert entry[e].column[q] != WAITING "a combined response was read before every answer";
    end;
  end;

  -- next state: column writes
  for q: Quad do
    if accepted[q] then
      assert !port[q].stale "an answer of an earlier allocation was merged";
      entry[port[q].entry].column[q] := ANSWERED;
    end;
  end;

  -- next state: in-use cleared at the edge that registers the pick
  if pick_next.valid then
    e := pick_next.entry;
    entry[e].in_use := false;
    for q: Quad do
      assert !entry[e].owed[q] "an entry was freed while a quadrant still owed it an answer";
    end;
    if duplicate.valid & duplicate.entry = e then
      duplicate.stale := true;
    end;
    pointer := (e + 1) % ENTRIES;
  end;

  -- next state: allocation from the free register
  cover input.valid & !free.valid & forall i: Entry do entry[i].in_use end
    "the input register waits with every entry in use";
  allocating := input.valid & free.valid;
  if allocating then
    allocated := free.index;
    assert !entry[allocated].in_use "allocated an entry that is in use";
    cover FREE_SEES_PICK | (read.valid & read.entry = allocated)
      "an entry is reallocated in the cycle after its read";
    cover !FREE_SEES_PICK | (pick.valid & pick.entry = allocated)
      "an entry is reallocated in the cycle of its read";
    entry[allocated].in_use := true;
    entry[allocated].generation := !entry[allocated].generation;
    for q: Quad do
      entry[allocated].column[q] := input.mask[q] ? WAITING : NOT_EXPECTED;
      entry[allocated].owed[q] := input.mask[q];
    end;

    -- a late duplicate is taken to arrive before its entry is reused twice
    if duplicate.valid & duplicate.entry = allocated & duplicate.reuses < 2 then
      duplicate.reuses := duplicate.reuses + 1;
      if duplicate.reuses = 2 & !DUPLICATE_ANY_AGE then
        clear_duplicate();
      end;
    end;

    clear_input();
  end;

  -- next state: free register, computed a cycle ahead and held until it is used
  if allocating | !free.valid then
    free.valid := false;
    undefine free.index;
    for k: Entry do
      candidate := ENTRIES - 1 - k;
      if (FREE_SEES_PICK ? !entry[candidate].in_use : !in_use_before[candidate])
         & !(allocating & candidate = allocated) then
        free.valid := true;
        free.index := candidate;
      end;
    end;
  end;

  -- next state: registers
  for i: Entry do
    complete[i] := complete_next[i];
    if complete[i] & entry[i].in_use then
      waited[i] := waited[i] + 1;
    else
      waited[i] := 0;
    end;
  end;
  read := pick;
  pick := pick_next;
  if !pick.valid then
    undefine pick.entry;
    undefine pick.generation;
  end;
  if !read.valid then
    undefine read.entry;
  end;
  undefine read.generation;

  for q: Quad do
    clear_port(q);
  end;

  -- columns of a free entry are kept only until its read
  for i: Entry do
    if !entry[i].in_use & !(pick.valid & pick.entry = i) then
      undefine entry[i].column;
    end;
  end;
end;

-- properties

invariant "a complete entry is picked within one round of the pointer"
  forall e: Entry do
    waited[e] <= ENTRIES
  end;

cover "a complete entry waits a cycle for its pick"
  exists e: Entry do waited[e] = ENTRIES end;

invariant "only an entry in use is owed an answer"
  forall e: Entry do
    forall q: Quad do
      entry[e].owed[q] -> (entry[e].in_use & entry[e].column[q] = WAITING)
    end
  end;
