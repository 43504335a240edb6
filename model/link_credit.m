-- Link credit exchange across core reset

const
  VC_COUNT: 2;
  BUFFERS: 2;

  -- Reset edges that one run may use, in one or more resets. The budget
  -- keeps a later reset from hiding a hang from the progress check.
  RESET_EDGES: 3;

  NONE: VC_COUNT;

  -- Reset skew and fault switches, all off for the exchange as specified
  LINK_EARLY_EDGES: 0;            -- the link leaves reset this many edges early
  LINK_LATE_EDGES: 0;             -- the link leaves reset this many edges late
  LINK_RETURNS_IN_RESET: false;   -- the link returns credit for buffers it flushes
  CREDIT_RESET_ZERO: false;       -- counters reset to zero and the link announces
  FLAG_IGNORES_PICK: false;       -- flags see a return at a pick edge alone

  -- Set false to let a fault run on to the port and progress checks
  STATE_INVARIANTS: true;

type
  Vc: 0..VC_COUNT-1;
  Slot: 0..VC_COUNT;
  Credit: 0..BUFFERS;
  Mask: 0..(1 << VC_COUNT) - 1;

  -- Flags hold credit above zero and above one, so the pick loop needs no
  -- compare of the counter.
  Block: record
    credit: array [Vc] of Credit;
    has_credit: array [Vc] of boolean;
    credit_above_one: array [Vc] of boolean;
    east: array [Vc] of boolean;
    sticky: array [Vc] of boolean;
    picked: Slot;
    read: Slot;
    output: Slot;
  end;

  -- Announce counts the buffers still to be announced after a reset. It
  -- stays zero unless the counters reset to zero.
  Link: record
    occupied: array [Vc] of Credit;
    pulse: array [Vc] of boolean;
    announce: array [Vc] of Credit;
  end;

  State: record
    block: Block;
    link: Link;
    block_reset_hold: 0..LINK_EARLY_EDGES;
    link_reset_hold: 0..LINK_LATE_EDGES;
    reset_edges_left: 0..RESET_EDGES;
  end;

var
  s: State;

function initial_credit(): Credit;
begin
  return CREDIT_RESET_ZERO ? 0 : BUFFERS;
end;

function credit_total(vc: Vc): 0..BUFFERS*3+3;
var
  total: 0..BUFFERS*3+3;
begin
  total := s.block.credit[vc] + s.link.occupied[vc] + s.link.announce[vc];
  if s.block.east[vc] then total := total + 1; end;
  if s.link.pulse[vc] then total := total + 1; end;
  if s.block.picked = vc then total := total + 1; end;
  if s.block.read = vc then total := total + 1; end;
  if s.block.output = vc then total := total + 1; end;
  return total;
end;

procedure reset_block();
begin
  for vc: Vc do
    s.block.credit[vc] := initial_credit();
    s.block.has_credit[vc] := initial_credit() > 0;
    s.block.credit_above_one[vc] := initial_credit() > 1;
    s.block.east[vc] := false;
    s.block.sticky[vc] := false;
  end;
  s.block.picked := NONE;
  s.block.read := NONE;
  s.block.output := NONE;
end;

startstate "reset"
begin
  undefine s;
  reset_block();
  for vc: Vc do
    s.link.occupied[vc] := 0;
    s.link.pulse[vc] := false;
    s.link.announce[vc] := CREDIT_RESET_ZERO ? BUFFERS : 0;
  end;
  s.block_reset_hold := 0;
  s.link_reset_hold := 0;
  s.reset_edges_left := RESET_EDGES;
end;

-- One core clock edge. Every update is computed from the state before it.
-- Reset is the core reset. The block's copy of it is stretched by
-- LINK_EARLY_EDGES edges and the link's by LINK_LATE_EDGES edges. Free holds
-- one bit for each VC whose link buffer drains at this edge.
ruleset reset: boolean; pick: Slot; free: Mask do
rule "edge"
  (!reset | s.reset_edges_left > 0)
  & (pick = NONE | (!reset & s.block_reset_hold = 0 & s.block.has_credit[pick]))
==>
var
  before: State;
  block_reset: boolean;
  link_reset: boolean;
  occupied: Credit;
  taken: boolean;
  returned: boolean;
  count: Credit;
begin
  before := s;
  block_reset := reset | before.block_reset_hold > 0;
  link_reset := reset | before.link_reset_hold > 0;

  -- track the reset inputs
  if reset then
    s.reset_edges_left := before.reset_edges_left - 1;
    s.block_reset_hold := LINK_EARLY_EDGES;
    s.link_reset_hold := LINK_LATE_EDGES;
  else
    if before.block_reset_hold > 0 then
      s.block_reset_hold := before.block_reset_hold - 1;
    end;
    if before.link_reset_hold > 0 then
      s.link_reset_hold := before.link_reset_hold - 1;
    end;
  end;

  -- link layer
  for vc: Vc do
    if link_reset then
      if before.block.output = vc & !block_reset then
        error "packet arrives at a link in reset";
      end;
      if LINK_RETURNS_IN_RESET then
        -- flush one buffer an edge and return its credit
        s.link.pulse[vc] := before.link.occupied[vc] > 0;
        if before.link.occupied[vc] > 0 then
          s.link.occupied[vc] := before.link.occupied[vc] - 1;
        end;
      else
        s.link.occupied[vc] := 0;
        s.link.pulse[vc] := false;
      end;
      s.link.announce[vc] := CREDIT_RESET_ZERO ? BUFFERS : 0;
    else
      occupied := before.link.occupied[vc];

      -- return one credit
      s.link.pulse[vc] := false;
      if before.link.announce[vc] > 0 then
        s.link.pulse[vc] := true;
        s.link.announce[vc] := before.link.announce[vc] - 1;
      elsif (free >> vc) % 2 = 1 & occupied > 0 then
        s.link.pulse[vc] := true;
        occupied := occupied - 1;
      end;

      -- accept a packet
      if before.block.output = vc then
        if before.link.occupied[vc] = BUFFERS then
          error "packet arrives at a link with no free buffer";
        end;
        occupied := occupied + 1;
      end;
      s.link.occupied[vc] := occupied;
    end;
  end;

  -- block
  if block_reset then
    reset_block();
  else
    -- shift the dispatch pipeline
    s.block.picked := pick;
    s.block.read := before.block.picked;
    s.block.output := before.block.read;

    for vc: Vc do
      -- register the returned credit at the east edge
      s.block.east[vc] := before.link.pulse[vc];

      -- count credit
      taken := pick = vc;
      returned := before.block.east[vc];
      count := before.block.credit[vc];
      if taken then
        assert count > 0 "dispatch at zero credit";
      end;
      if returned & !taken & count = BUFFERS then
        s.block.sticky[vc] := true;
      else
        s.block.credit[vc] := count - (taken ? 1 : 0) + (returned ? 1 : 0);

        -- update the flags without arithmetic on the counter
        if taken & !returned then
          s.block.has_credit[vc] := before.block.credit_above_one[vc];
          s.block.credit_above_one[vc] := count > 2;
        elsif returned & (!taken | FLAG_IGNORES_PICK) then
          s.block.has_credit[vc] := true;
          s.block.credit_above_one[vc] := before.block.has_credit[vc];
        end;
      end;
    end;
  end;

  -- mark the collisions the model must reach
  for vc: Vc do
    if !block_reset & pick = vc & before.block.east[vc] then
      cover "pick and credit return at one edge" true;
    end;
    if reset & before.link.occupied[vc] > 0 & before.block.output = vc then
      cover "reset with packets in the link and on the wire" true;
    end;
    if reset & before.link.pulse[vc] then
      cover "reset with a credit pulse on the port" true;
    end;
  end;
end;
end;

-- Safety
invariant "credit is conserved"
  !STATE_INVARIANTS | forall vc: Vc do credit_total(vc) = BUFFERS end;

invariant "eligibility flags match the counters"
  !STATE_INVARIANTS | forall vc: Vc do
    s.block.has_credit[vc] = (s.block.credit[vc] > 0)
    & s.block.credit_above_one[vc] = (s.block.credit[vc] > 1)
  end;

invariant "no credit return is dropped"
  forall vc: Vc do !s.block.sticky[vc] end;

cover "every credit in use"
  forall vc: Vc do s.block.credit[vc] = 0 end;

cover "link full"
  exists vc: Vc do s.link.occupied[vc] = BUFFERS end;

-- Progress
liveness "every VC gets all its credit back"
  forall vc: Vc do
    s.block.credit[vc] = BUFFERS & s.link.occupied[vc] = 0
  end;
