-- VOQ store and pick pipeline

const
  VOQ_COUNT: 2;
  ENTRY_COUNT: 3;
  TAG_COUNT: 2;

  -- enqueue stage and pick codes beyond the VOQ numbers
  DROP: VOQ_COUNT;
  IDLE: VOQ_COUNT + 1;
  NONE: VOQ_COUNT;

  -- Keep the second entry of every VOQ in a register, refreshed by a chase
  -- read of the next pointers one edge after each pick
  SECOND_CACHE: false;

  -- Fault switches, all false for the design as specified
  NO_BYPASS: false;               -- a one-entry VOQ's pick ignores a same-edge enqueue
  FREE_AT_PICK: false;            -- the entry returns to the free list at the pick
  FREE_LIST_FLOW: false;          -- acceptance needs a free entry, not a reservation
  DROP_KEEPS_RESERVATION: false;  -- a drop releases nothing
  DROP_POPS_FREE_LIST: false;     -- a drop takes a free entry
  LINK_AT_HEAD: false;            -- an enqueue links in front of the head
  FLAG_IGNORES_PICK: false;       -- flags see an enqueue at a pick edge alone
  CHASE_IGNORED: false;           -- a repeated pick takes the stale second entry
  REFRESH_WINS: false;            -- a chase refresh overrides an enqueue's second

  -- Set false to let a fault run on to the port and progress checks
  STATE_INVARIANTS: true;

type
  Voq: 0..VOQ_COUNT-1;
  Entry: 0..ENTRY_COUNT-1;
  Count: 0..ENTRY_COUNT;
  Slot: 0..ENTRY_COUNT-1;
  Tag: 0..TAG_COUNT-1;

  -- enqueue stage choice: a VOQ, a drop or no descriptor
  Action: 0..VOQ_COUNT+1;

  -- pick choice: a VOQ or none
  Pick: 0..VOQ_COUNT;

  -- The flags give the pick its eligibility without a compare of the count.
  List: record
    head: Entry;
    second: Entry;
    tail: Entry;
    count: Count;
    not_empty: boolean;
    above_one: boolean;
  end;

  -- Expected holds the word that the reference queue gave at the pick.
  ReadStage: record
    valid: boolean;
    entry: Entry;
    expected: Tag;
  end;

  -- Entry is kept only to find the earliest reuse of an entry.
  DataStage: record
    valid: boolean;
    entry: Entry;
    data: Tag;
    expected: Tag;
  end;

  Chase: record
    valid: boolean;
    voq: Voq;
    entry: Entry;
  end;

  Reference: record
    count: Count;
    tag: array [Slot] of Tag;
  end;

  State: record
    voq: array [Voq] of List;
    next: array [Entry] of Entry;
    free_list: array [Slot] of Entry;
    free_count: Count;
    store: array [Entry] of Tag;
    reserved: Count;
    pending: Count;
    read: ReadStage;
    sram: DataStage;
    output: DataStage;
    chase: Chase;
    reference: array [Voq] of Reference;
  end;

var
  s: State;

-- Entry ownership
function list_holds(q: Voq; e: Entry): 0..ENTRY_COUNT;
var
  cursor: Entry;
  found: 0..ENTRY_COUNT;
begin
  found := 0;
  if s.voq[q].count > 0 then
    cursor := s.voq[q].head;
    for i: 1..ENTRY_COUNT do
      if i <= s.voq[q].count then
        if cursor = e then
          found := found + 1;
        end;
        if i < s.voq[q].count then
          cursor := s.next[cursor];
        end;
      end;
    end;
  end;
  return found;
end;

function owners(e: Entry): 0..VOQ_COUNT+ENTRY_COUNT+1;
var
  total: 0..VOQ_COUNT+ENTRY_COUNT+1;
begin
  total := 0;
  for q: Voq do
    total := total + list_holds(q, e);
  end;
  for i: Slot do
    if i < s.free_count & s.free_list[i] = e then
      total := total + 1;
    end;
  end;
  if s.read.valid & !FREE_AT_PICK & s.read.entry = e then
    total := total + 1;
  end;
  return total;
end;

-- List shape and contents
function list_matches(q: Voq): boolean;
var
  cursor: Entry;
begin
  if s.voq[q].count != s.reference[q].count then
    return false;
  end;
  if s.voq[q].count = 0 then
    return isundefined(s.voq[q].head) & isundefined(s.voq[q].tail);
  end;
  cursor := s.voq[q].head;
  for i: Slot do
    if i < s.voq[q].count then
      if s.store[cursor] != s.reference[q].tag[i] then
        return false;
      end;
      if i = s.voq[q].count - 1 then
        return cursor = s.voq[q].tail & isundefined(s.next[cursor]);
      end;
      cursor := s.next[cursor];
    end;
  end;
  return false;
end;

function held(): Count;
var
  total: Count;
begin
  total := 0;
  for q: Voq do
    total := total + s.voq[q].count;
  end;
  return total;
end;

startstate "reset"
begin
  undefine s;
  for q: Voq do
    s.voq[q].count := 0;
    s.voq[q].not_empty := false;
    s.voq[q].above_one := false;
    s.reference[q].count := 0;
  end;

  -- fill the free list in ascending order
  for e: Entry do
    s.free_list[e] := e;
  end;
  s.free_count := ENTRY_COUNT;

  s.reserved := 0;
  s.pending := 0;
  s.read.valid := false;
  s.sram.valid := false;
  s.output.valid := false;
  s.chase.valid := false;
end;

-- One core clock edge. Every update is computed from the state before it.
-- The ingress pipeline is a count, and its oldest descriptor may reach the
-- enqueue stage at any later edge, which covers the selector latency and the
-- lookup stalls. Credit is left free, so any non-empty VOQ or none may be
-- picked at every edge.
ruleset offer: boolean; action: Action; tag: Tag; pick: Pick do
rule "edge"
  (action = IDLE | s.pending > 0)
  & (action >= VOQ_COUNT | !FREE_LIST_FLOW | s.free_count > 0)
  & (action < VOQ_COUNT | tag = 0)
  & (pick = NONE | s.voq[pick].not_empty)
==>
var
  before: State;
  accept: boolean;
  enqueue: boolean;
  popped: boolean;
  picked: Entry;
  written: Entry;
  freed: boolean;
  freed_entry: Entry;
  released: 0..2;
  remaining: Count;
  target: Voq;
  chase_known: boolean;
  chase_next: Entry;
begin
  before := s;
  if FREE_LIST_FLOW then
    accept := offer & before.free_count > 0 & before.pending < ENTRY_COUNT;
  else
    accept := offer & before.reserved < ENTRY_COUNT;
  end;
  enqueue := action < VOQ_COUNT;
  popped := enqueue | (DROP_POPS_FREE_LIST & action = DROP);

  -- read the next pointer that the chase addresses
  chase_known := false;
  if before.chase.valid then
    if !isundefined(before.chase.entry) then
      if !isundefined(before.next[before.chase.entry]) then
        chase_known := true;
        chase_next := before.next[before.chase.entry];
      end;
    end;
  end;

  -- check the store ports
  if popped then
    assert before.free_count > 0 "enqueue with an empty free list";
  end;
  if enqueue then
    written := before.free_list[0];
    if before.read.valid & before.read.entry = written then
      error "store read and written at one address at one edge";
    end;
  end;

  -- shift the read pipeline
  s.output := before.sram;
  if before.read.valid then
    s.sram.valid := true;
    s.sram.entry := before.read.entry;
    s.sram.data := before.store[before.read.entry];
    s.sram.expected := before.read.expected;
    undefine s.store[before.read.entry];
  else
    undefine s.sram;
    s.sram.valid := false;
  end;

  -- choose the entry that goes back to the free list
  freed := false;
  if FREE_AT_PICK then
    if pick != NONE then
      freed := true;
      freed_entry := before.voq[pick].head;
    end;
  else
    if before.read.valid then
      freed := true;
      freed_entry := before.read.entry;
    end;
  end;

  -- pop and push the free list
  if popped then
    for i: Slot do
      if i + 1 < before.free_count then
        s.free_list[i] := before.free_list[i + 1];
      else
        undefine s.free_list[i];
      end;
    end;
    s.free_count := before.free_count - 1;
  end;
  if freed then
    assert s.free_count < ENTRY_COUNT "free list overflow";
    s.free_list[s.free_count] := freed_entry;
    s.free_count := s.free_count + 1;
  end;

  -- pick the head of a VOQ
  if pick != NONE then
    assert before.voq[pick].count > 0 "pick of an empty VOQ";
    picked := before.voq[pick].head;
    if before.voq[pick].count = 1 & !(NO_BYPASS & action = pick) then
      undefine s.voq[pick].head;
      undefine s.voq[pick].tail;
    elsif SECOND_CACHE then
      if before.chase.valid & before.chase.voq = pick & !CHASE_IGNORED then
        assert chase_known "new head from an unwritten next pointer";
        s.voq[pick].head := chase_next;
      else
        assert !isundefined(before.voq[pick].second) "new head from an empty second entry";
        s.voq[pick].head := before.voq[pick].second;
      end;
    else
      s.voq[pick].head := before.next[picked];
    end;
    undefine s.next[picked];
    s.voq[pick].count := before.voq[pick].count - 1;

    s.read.valid := true;
    s.read.entry := picked;
    s.read.expected := before.reference[pick].tag[0];

    -- pop the reference queue
    for i: Slot do
      if i + 1 < before.reference[pick].count then
        s.reference[pick].tag[i] := before.reference[pick].tag[i + 1];
      else
        undefine s.reference[pick].tag[i];
      end;
    end;
    s.reference[pick].count := before.reference[pick].count - 1;
  else
    undefine s.read;
    s.read.valid := false;
  end;

  -- refresh the second entry from the chase
  if SECOND_CACHE & before.chase.valid then
    if chase_known then
      s.voq[before.chase.voq].second := chase_next;
    else
      undefine s.voq[before.chase.voq].second;
    end;
  end;

  -- start the chase at the new head
  undefine s.chase;
  s.chase.valid := false;
  if SECOND_CACHE & pick != NONE then
    s.chase.valid := true;
    s.chase.voq := pick;
    if before.voq[pick].count >= 2 then
      s.chase.entry := s.voq[pick].head;
    elsif before.free_count > 0 then
      s.chase.entry := before.free_list[0];
    end;
  end;

  -- append the enqueued entry
  if enqueue then
    target := action;
    remaining := before.voq[target].count;
    if pick = target & !NO_BYPASS then
      remaining := remaining - 1;
    end;
    if remaining = 0 then
      s.voq[target].head := written;
      s.voq[target].tail := written;
      undefine s.next[written];
    elsif LINK_AT_HEAD then
      s.next[written] := s.voq[target].head;
      s.voq[target].head := written;
    else
      s.next[before.voq[target].tail] := written;
      s.voq[target].tail := written;
      undefine s.next[written];
    end;
    if SECOND_CACHE & remaining = 1 then
      if !(REFRESH_WINS & before.chase.valid & before.chase.voq = target) then
        s.voq[target].second := written;
      end;
    end;
    s.voq[target].count := s.voq[target].count + 1;
    s.store[written] := tag;

    s.reference[target].tag[s.reference[target].count] := tag;
    s.reference[target].count := s.reference[target].count + 1;
  end;

  -- drop second entries that no pick can use
  for q: Voq do
    if s.voq[q].count < 2 then
      undefine s.voq[q].second;
    end;
  end;

  -- update the flags without arithmetic on the counts
  for q: Voq do
    if pick = q & action != q then
      s.voq[q].not_empty := before.voq[q].above_one;
      s.voq[q].above_one := before.voq[q].count > 2;
    elsif action = q & (pick != q | FLAG_IGNORES_PICK) then
      s.voq[q].not_empty := true;
      s.voq[q].above_one := before.voq[q].not_empty;
    end;
  end;

  -- count reservations
  if !FREE_LIST_FLOW then
    released := 0;
    if freed then
      released := released + 1;
    end;
    if action = DROP & !DROP_KEEPS_RESERVATION then
      released := released + 1;
    end;
    assert before.reserved + (accept ? 1 : 0) >= released "reservation released twice";
    s.reserved := before.reserved + (accept ? 1 : 0) - released;
    if accept & before.reserved = ENTRY_COUNT - 1 & released > 0 then
      cover "acceptance into the last entry as one is released" true;
    end;
  end;

  -- advance the ingress pipeline
  s.pending := before.pending + (accept ? 1 : 0) - (action != IDLE ? 1 : 0);

  -- mark the collisions the model must reach
  if pick != NONE & enqueue & action = pick & before.voq[pick].count = 1 then
    cover "enqueue to a VOQ picked with one entry" true;
  end;
  if enqueue & before.output.valid & !FREE_AT_PICK then
    if written = before.output.entry then
      cover "entry written two edges after its read" true;
    end;
  end;
  if enqueue & before.free_count = 1 & freed then
    cover "last free entry taken as another returns" true;
  end;
end;
end;

-- Safety
invariant "every entry has exactly one owner"
  !STATE_INVARIANTS | forall e: Entry do owners(e) = 1 end;

invariant "every list holds its descriptors in order"
  !STATE_INVARIANTS | forall q: Voq do list_matches(q) end;

invariant "second entry is current or being chased"
  !STATE_INVARIANTS | !SECOND_CACHE | forall q: Voq do
    s.voq[q].count >= 2 ->
      (s.chase.valid & s.chase.voq = q
        ? s.chase.entry = s.voq[q].head
        : s.voq[q].second = s.next[s.voq[q].head])
  end;

invariant "eligibility flags match the counts"
  !STATE_INVARIANTS | forall q: Voq do
    s.voq[q].not_empty = (s.voq[q].count > 0)
    & s.voq[q].above_one = (s.voq[q].count > 1)
  end;

invariant "reservations match the descriptors held"
  !STATE_INVARIANTS | FREE_LIST_FLOW | s.reserved = s.pending + held() + (s.read.valid & !FREE_AT_PICK ? 1 : 0);

invariant "dispatched word is the one written for its descriptor"
  s.output.valid -> s.output.data = s.output.expected;

cover "store full"
  held() = ENTRY_COUNT;

cover "both VOQs hold entries"
  s.voq[0].count > 0 & s.voq[1].count > 0;

-- Progress
liveness "everything can drain"
  s.pending = 0 & held() = 0 & !s.read.valid & !s.sram.valid & !s.output.valid
  & (FREE_LIST_FLOW | s.reserved = 0);
