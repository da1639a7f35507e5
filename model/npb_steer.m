-- Pleione-NPB steering pipeline for one port, one clk_core edge per step

const
  TAGS: 2;
  SLOTS: 3;
  DEPTH: 2;
  ALLOWANCE: 2;
  MAX_KIND: 2;
  LATENCY_LIMIT: 8;
  RESET_CYCLES: 3;

  -- 0 checks the specified pipeline. Any other value brings back one rule
  -- that the model rejected: 1 holding register freed at the end of S1,
  -- 2 S2 writes back the headroom that S1 computed, 3 hr_link_up through a
  -- two-flop synchronizer, 4 hr_ inputs registered at the top and retries
  -- only at clk_req edges, 5 link logic reset of two clk_lnk cycles.
  FAULT: 0;

type
  Kind: 1..MAX_KIND;
  Credits: 0..ALLOWANCE;
  Age: 0..LATENCY_LIMIT+1;
  Choice: enum { NOBODY, THIS_PORT, OTHER_PORT };
  Stage: enum { UNTRACKED, ON_WIRE, LINK_REGISTER, HR_REGISTER, TOP_REGISTER, COUNTER, SNAPSHOT };

  PipeRec: record
    valid: boolean;
    kind: Kind;
  end;

  HeadroomRec: record
    credits: Credits;
    tags: 0..TAGS;
    slots: 0..SLOTS;
    entries: 0..DEPTH;
  end;

var
  -- clock phases
  link_edge: boolean;
  request_phase: boolean;
  request_edge: boolean;

  -- holding register and S2 register
  hold_valid: boolean;
  hold_kind: Kind;
  s2_valid: boolean;
  s2_choice: Choice;
  s2_kind: Kind;
  s2_headroom: HeadroomRec;

  -- steering counters of this port
  credits: Credits;
  tags: 0..TAGS;
  slots: 0..SLOTS;
  entries: 0..DEPTH;

  -- partition link side and hr_ registers
  lc_active: boolean;
  reset_left: 0..RESET_CYCLES;
  cred_wire: boolean;
  cred_register: boolean;
  tag_freed: boolean;
  hr_link_up: boolean;
  hr_credit: boolean;
  hr_tag_free: boolean;
  link_sync: array[0..1] of boolean;
  top_credit: boolean;

  -- st_ output and partition input registers, return engine releases, partition queue
  dispatch: array[0..1] of PipeRec;
  release: array[0..1] of PipeRec;
  queue: array[0..DEPTH-1] of Kind;
  queued: 0..DEPTH;

  -- what the partition and the link partner hold, for the checks
  credits_held: Credits;
  tags_held: 0..TAGS;
  stage: Stage;
  age: Age;

function credit_need(k: Kind): Credits;
begin
  if k < ALLOWANCE then
    return k;
  else
    return ALLOWANCE;
  end;
end;

function eligible(k: Kind): boolean;
begin
  return hr_link_up & entries >= 1 & credits >= credit_need(k) & tags >= k & slots >= k;
end;

function pipe_count(): 0..2;
var n: 0..2;
begin
  n := 0;
  for i: 0..1 do
    if dispatch[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function pipe_credits(): 0..2*ALLOWANCE;
var n: 0..2*ALLOWANCE;
begin
  n := 0;
  for i: 0..1 do
    if dispatch[i].valid then
      n := n + credit_need(dispatch[i].kind);
    end;
  end;
  return n;
end;

function pipe_kinds(): 0..2*MAX_KIND;
var n: 0..2*MAX_KIND;
begin
  n := 0;
  for i: 0..1 do
    if dispatch[i].valid then
      n := n + dispatch[i].kind;
    end;
  end;
  return n;
end;

function queued_slots(): 0..DEPTH*MAX_KIND;
var n: 0..DEPTH*MAX_KIND;
begin
  n := 0;
  for i: 0..DEPTH-1 do
    if i < queued then
      n := n + queue[i];
    end;
  end;
  return n;
end;

function releases_in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  for i: 0..1 do
    if release[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function released_slots(): 0..2*MAX_KIND;
var n: 0..2*MAX_KIND;
begin
  n := 0;
  for i: 0..1 do
    if release[i].valid then
      n := n + release[i].kind;
    end;
  end;
  return n;
end;

function credits_in_flight(): 0..4;
var n: 0..4;
begin
  n := 0;
  if cred_wire then n := n + 1; end;
  if cred_register then n := n + 1; end;
  if hr_credit then n := n + 1; end;
  if top_credit then n := n + 1; end;
  return n;
end;

function tags_in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if tag_freed then n := n + 1; end;
  if hr_tag_free then n := n + 1; end;
  return n;
end;

-- what the link partner and the return engine may do at the coming edge
function inputs_allowed(credit: boolean; tag_free: boolean; release_in: boolean;
                        reset_in: boolean): boolean;
begin
  if (credit | tag_free | reset_in) & link_edge then
    return false;
  end;
  if credit & !(lc_active & credits_held > 0) then
    return false;
  end;
  if tag_free & !(lc_active & tags_held > 0) then
    return false;
  end;
  if reset_in & !(lc_active & !credit & !tag_free) then
    return false;
  end;
  if release_in & queued <= releases_in_flight() then
    return false;
  end;
  return true;
end;

procedure clear_pipe(var pipe: PipeRec);
begin
  undefine pipe;
  pipe.valid := false;
end;

-- One clk_core edge. The link partner may return a credit or the partition
-- free a tag (at clk_lnk edges), the return engine may release a command, a
-- link reset may start, and a new command may reach the holding register.
-- The other port stands for every port but this one. When its flag is set,
-- this S1 gives the command to it.

ruleset arrival: 0..MAX_KIND; other: boolean;
        credit: boolean; tag_free: boolean; release_in: boolean; reset_in: boolean do
  rule "clk_core edge"
    inputs_allowed(credit, tag_free, release_in, reset_in) & (!other | hold_valid)
  ==>
  var now_link: boolean;
      s1_run: boolean;
      s1_registered: boolean;
      s1_choice: Choice;
      dispatched: Choice;
      release_kind: Kind;
      enters: PipeRec;
      snapshot: HeadroomRec;
      next_credits: 0..3*ALLOWANCE;
      next_tags: 0..3*TAGS;
      next_slots: 0..3*SLOTS;
      next_entries: 0..3*DEPTH;
  begin
    now_link := !link_edge;

    -- S2 closes at this edge
    dispatched := NOBODY;
    if s2_valid then
      dispatched := s2_choice;
    end;

    -- S1 ran in the cycle that ends here, on the counters as registered
    s1_run := hold_valid & (dispatched = NOBODY | FAULT = 1);
    if FAULT = 4 & !request_edge then
      s1_run := false;
    end;
    s1_choice := NOBODY;
    if s1_run then
      if other then
        s1_choice := OTHER_PORT;
      elsif eligible(hold_kind) then
        s1_choice := THIS_PORT;
      end;
    end;
    s1_registered := s1_run & (FAULT != 1 | s1_choice != NOBODY);
    undefine snapshot;
    if FAULT = 2 & s1_choice = THIS_PORT then
      snapshot.credits := credits - credit_need(hold_kind);
      snapshot.tags := tags - hold_kind;
      snapshot.slots := slots - hold_kind;
      snapshot.entries := entries - 1;
    end;

    -- tracked credit: the S1 that read it and the S2 that closed on it
    if stage != UNTRACKED then
      if age <= LATENCY_LIMIT then
        age := age + 1;
      end;
    end;
    if stage = SNAPSHOT & s2_valid then
      assert age <= LATENCY_LIMIT "returned credit reached a decision too late";
      stage := UNTRACKED;
      undefine age;
    end;
    switch stage
    case COUNTER:
      if !hold_valid then
        stage := UNTRACKED;
        undefine age;
      elsif s1_registered then
        stage := SNAPSHOT;
      end;
    case TOP_REGISTER:
      stage := COUNTER;
    case HR_REGISTER:
      if FAULT = 4 then
        stage := TOP_REGISTER;
      else
        stage := COUNTER;
      end;
    case LINK_REGISTER:
      if !now_link then
        stage := HR_REGISTER;
      end;
    case ON_WIRE:
      if now_link then
        stage := LINK_REGISTER;
      end;
    else
    end;

    -- steering counters: reservation, returns, link down
    release_kind := 1;
    if release_in then
      release_kind := queue[releases_in_flight()];
    end;

    next_credits := credits;
    next_tags := tags;
    next_slots := slots;
    next_entries := entries;
    if dispatched = THIS_PORT then
      if FAULT = 2 then
        next_credits := s2_headroom.credits;
        next_tags := s2_headroom.tags;
        next_slots := s2_headroom.slots;
        next_entries := s2_headroom.entries;
      else
        assert next_credits >= credit_need(s2_kind) "credit counter below zero";
        assert next_tags >= s2_kind "tag counter below zero";
        assert next_slots >= s2_kind "slot counter below zero";
        assert next_entries >= 1 "queue entry counter below zero";
        next_credits := next_credits - credit_need(s2_kind);
        next_tags := next_tags - s2_kind;
        next_slots := next_slots - s2_kind;
        next_entries := next_entries - 1;
      end;
    end;
    if release_in then
      next_slots := next_slots + release_kind;
      next_entries := next_entries + 1;
    end;
    if hr_link_up then
      if FAULT = 4 then
        if top_credit then
          next_credits := next_credits + 1;
        end;
      elsif hr_credit then
        next_credits := next_credits + 1;
      end;
      if hr_tag_free then
        next_tags := next_tags + 1;
      end;
    else
      next_credits := 0;
      next_tags := TAGS;
    end;
    assert next_credits <= ALLOWANCE "credit counter above the allowance";
    assert next_tags <= TAGS "tag counter above the pool";
    assert next_slots <= SLOTS "slot counter above capacity";
    assert next_entries <= DEPTH "queue entry counter above capacity";
    credits := next_credits;
    tags := next_tags;
    slots := next_slots;
    entries := next_entries;

    -- partition queue: a release takes effect two edges after its launch
    if release[1].valid then
      for i: 0..DEPTH-2 do
        if i + 1 < queued then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[queued - 1];
      queued := queued - 1;
    end;
    release[1] := release[0];
    clear_pipe(release[0]);
    if release_in then
      release[0].valid := true;
      release[0].kind := release_kind;
    end;

    enters := dispatch[1];
    dispatch[1] := dispatch[0];
    clear_pipe(dispatch[0]);
    if dispatched = THIS_PORT then
      dispatch[0].valid := true;
      dispatch[0].kind := s2_kind;
    end;

    -- hr_ registers load at the edge after a clk_lnk edge
    if FAULT = 4 then
      top_credit := hr_credit;
    end;
    if now_link then
      hr_credit := false;
      hr_tag_free := false;
    else
      hr_credit := cred_register;
      cred_register := false;
      hr_tag_free := tag_freed;
      tag_freed := false;
      if FAULT = 3 then
        hr_link_up := link_sync[1];
        link_sync[1] := link_sync[0];
        link_sync[0] := lc_active;
      else
        hr_link_up := lc_active;
      end;
    end;

    -- link side: lc_ input register, tag pool, link reset
    if now_link then
      cred_register := cred_wire;
      cred_wire := false;
      if tag_free then
        tags_held := tags_held - 1;
        tag_freed := true;
      end;
      if credit then
        credits_held := credits_held - 1;
        cred_wire := true;
        if stage = UNTRACKED then
          stage := ON_WIRE;
          age := 0;
        end;
      end;

      if reset_in then
        lc_active := false;
        reset_left := RESET_CYCLES - 1;
        if FAULT = 5 then
          reset_left := RESET_CYCLES - 2;
        end;
        cred_register := false;
        tag_freed := false;
        credits_held := 0;
        tags_held := 0;
        stage := UNTRACKED;
        undefine age;
      elsif !lc_active then
        if reset_left > 0 then
          reset_left := reset_left - 1;
        else
          lc_active := true;
          credits_held := ALLOWANCE;
        end;
      end;
    end;

    -- queue write; a command written while the link logic is in reset is never split
    if enters.valid then
      assert queued < DEPTH "partition queue overflow";
      assert queued_slots() + enters.kind <= SLOTS "partition slot ring overflow";
      queue[queued] := enters.kind;
      queued := queued + 1;
      if lc_active then
        assert tags_held + enters.kind <= TAGS "partition holds more tags than the pool";
        assert credits_held + credit_need(enters.kind) <= ALLOWANCE
          "partition holds more credits than the allowance";
        tags_held := tags_held + enters.kind;
        credits_held := credits_held + credit_need(enters.kind);
      end;
    end;

    -- S2 register and holding register
    if s1_registered then
      s2_valid := true;
      s2_choice := s1_choice;
      s2_kind := hold_kind;
      s2_headroom := snapshot;
    else
      s2_valid := false;
      undefine s2_choice;
      undefine s2_kind;
      undefine s2_headroom;
    end;
    if FAULT = 1 then
      if s1_registered then
        hold_valid := false;
      end;
    elsif dispatched != NOBODY then
      hold_valid := false;
    end;
    if !hold_valid then
      undefine hold_kind;
      if arrival != 0 then
        hold_valid := true;
        hold_kind := arrival;
      end;
    end;

    link_edge := now_link;
    if FAULT = 4 then
      if now_link then
        request_phase := !request_phase;
      end;
      request_edge := now_link & request_phase;
    end;
  end;
end;

startstate "reset"
begin
  link_edge := true;
  request_phase := true;
  request_edge := true;
  hold_valid := false;
  undefine hold_kind;
  s2_valid := false;
  undefine s2_choice;
  undefine s2_kind;
  undefine s2_headroom;
  credits := 0;
  tags := TAGS;
  slots := SLOTS;
  entries := DEPTH;
  lc_active := true;
  reset_left := 0;
  cred_wire := false;
  cred_register := false;
  tag_freed := false;
  hr_link_up := true;
  hr_credit := false;
  hr_tag_free := false;
  link_sync[0] := true;
  link_sync[1] := true;
  top_credit := false;
  clear_pipe(dispatch[0]);
  clear_pipe(dispatch[1]);
  clear_pipe(release[0]);
  clear_pipe(release[1]);
  undefine queue;
  queued := 0;
  credits_held := ALLOWANCE;
  tags_held := 0;
  stage := UNTRACKED;
  undefine age;
end;

invariant "returned credit counts toward a decision in time"
  stage != UNTRACKED -> age <= LATENCY_LIMIT;

-- while the link is up, returns are neither lost nor counted twice

invariant "credit conservation"
  (lc_active & hr_link_up) ->
    credits + credits_in_flight() + pipe_credits() + credits_held = ALLOWANCE;

invariant "tag conservation"
  (lc_active & hr_link_up) ->
    tags + tags_in_flight() + pipe_kinds() + tags_held = TAGS;

invariant "slot conservation"
  slots + pipe_kinds() + queued_slots() - released_slots() = SLOTS;

invariant "entry conservation"
  entries + queued - releases_in_flight() + pipe_count() = DEPTH;
