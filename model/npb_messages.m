-- Pleione-NPB message model: one port in full, a second port reduced to its queue

const
  STREAMS: 2;
  TAGS: 2;
  SLOTS: 3;
  DEPTH: 2;
  OTHER_DEPTH: 1;
  MAX_REQ: 2;
  REQ_UNITS: 2;
  PW_LIMIT: 1;
  ALLOWANCE: 1;

  -- 0 checks the specified rules. Any other value brings back one rule that
  -- the model rejected: 1 tag freed at a byte count mismatch, 2 tag freed
  -- after CA, 3 a credit that pays a debt also goes to steering, 4 stamp taken
  -- at the first completion, 5 link reset gives the slots back at once,
  -- 6 link reset keeps the stamps of complete slots.
  FAULT: 0;

type
  Stream: scalarset(STREAMS);
  Tag: scalarset(TAGS);
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Entry: 0..DEPTH-1;
  EntryOrNone: 0..DEPTH;
  OtherEntry: 0..OTHER_DEPTH-1;
  Rank: 0..DEPTH+OTHER_DEPTH-1;
  Request: 0..MAX_REQ-1;
  Units: 1..REQ_UNITS;
  Posted: 0..PW_LIMIT;
  Credits: 0..ALLOWANCE;

  Order: enum { STRICT, RELAXED, ID_BASED };
  Status: enum { SC, UR, CA };
  SlotState: enum { EMPTY, FILLING, COMPLETE, FAILED };
  TagState: enum { FREE, BUSY, WITHHELD };
  DeviceState: enum { IDLE, PENDING, LATE };

  -- queue entries and slots are kept relative to the head and the return pointer
  CommandRec: record
    stream: Stream;
    rank: Rank;
    nreq: 1..MAX_REQ;
    issued: 0..MAX_REQ;
    credits: Credits;
  end;

  SlotRec: record
    state: SlotState;
    wait: Posted;
    must_wait: Posted;
    fault: boolean;
    foreign: boolean;
  end;

  TagRec: record
    state: TagState;
    entry: Entry;
    request: Request;
    left: Units;
  end;

  -- the link partner's view of one tag; slot names the request for the checks
  DeviceRec: record
    state: DeviceState;
    slot: Slot;
    left: Units;
    order: Order;
  end;

  OtherRec: record
    stream: Stream;
    rank: Rank;
    done: boolean;
  end;

var
  active: boolean;
  quiet: boolean;

  queue: array[Entry] of CommandRec;
  count: 0..DEPTH;
  slot: array[Slot] of SlotRec;
  tag: array[Tag] of TagRec;
  credit_return: Credits;
  tag_return: 0..TAGS;

  free_credits: Credits;
  free_tags: 0..TAGS;
  free_slots: SlotCount;
  free_entries: 0..DEPTH;

  device: array[Tag] of DeviceRec;
  credits_due: Credits;
  posted: Posted;
  posted_own: array[0..PW_LIMIT-1] of boolean;

  other: array[OtherEntry] of OtherRec;
  other_count: 0..OTHER_DEPTH;

-- helpers

function min_credits(n: 1..MAX_REQ): Credits;
begin
  if n < ALLOWANCE then
    return n;
  else
    return ALLOWANCE;
  end;
end;

function used_slots(): SlotCount;
var n: 0..DEPTH*MAX_REQ;
begin
  n := 0;
  for k: Entry do
    if k < count then
      n := n + queue[k].nreq;
    end;
  end;
  return n;
end;

function first_slot(e: Entry): Slot;
var n: 0..DEPTH*MAX_REQ;
begin
  n := 0;
  for k: Entry do
    if k < e then
      n := n + queue[k].nreq;
    end;
  end;
  return n;
end;

function slot_of(e: Entry; r: Request): Slot;
begin
  return first_slot(e) + r;
end;

function older_in_stream(s: Stream): Rank;
var n: 0..DEPTH+OTHER_DEPTH;
begin
  n := 0;
  for k: Entry do
    if k < count then
      if queue[k].stream = s then
        n := n + 1;
      end;
    end;
  end;
  for k: OtherEntry do
    if k < other_count then
      if other[k].stream = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure retire_stream(s: Stream);
begin
  for k: Entry do
    if k < count then
      if queue[k].stream = s then
        queue[k].rank := queue[k].rank - 1;
      end;
    end;
  end;
  for k: OtherEntry do
    if k < other_count then
      if other[k].stream = s then
        other[k].rank := other[k].rank - 1;
      end;
    end;
  end;
end;

-- the entry at the split pointer: the oldest with requests left to send
function split_entry(): EntryOrNone;
begin
  for k: Entry do
    if k < count then
      if queue[k].issued < queue[k].nreq then
        return k;
      end;
    end;
  end;
  return DEPTH;
end;

function can_send(): boolean;
var e: EntryOrNone;
begin
  e := split_entry();
  if e = DEPTH then
    return false;
  end;
  return queue[e].credits > 0;
end;

function slot_ready(s: Slot): boolean;
begin
  return slot[s].state = FAILED | (slot[s].state = COMPLETE & slot[s].wait = 0);
end;

function head_ready(): boolean;
begin
  for r: Request do
    if r < queue[0].nreq then
      if !slot_ready(r) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- posted writes that a completion with these attributes must wait for
function posted_ahead(o: Order): Posted;
var n: Posted;
begin
  if o = RELAXED then
    return 0;
  elsif o = STRICT then
    return posted;
  end;
  n := 0;
  for k: 0..PW_LIMIT-1 do
    if k < posted then
      if posted_own[k] then
        n := k + 1;
      end;
    end;
  end;
  return n;
end;

function held_tags(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: Tag do
    if tag[t].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function unsent_requests(): 0..DEPTH*MAX_REQ;
var n: 0..DEPTH*MAX_REQ;
begin
  n := 0;
  for k: Entry do
    if k < count then
      n := n + queue[k].nreq - queue[k].issued;
    end;
  end;
  return n;
end;

function reserved_credits(): 0..DEPTH*ALLOWANCE;
var n: 0..DEPTH*ALLOWANCE;
begin
  n := 0;
  for k: Entry do
    if k < count then
      n := n + queue[k].credits;
    end;
  end;
  return n;
end;

procedure clear_slot(s: Slot);
begin
  undefine slot[s];
  slot[s].state := EMPTY;
  slot[s].wait := 0;
  slot[s].must_wait := 0;
  slot[s].fault := false;
  slot[s].foreign := false;
end;

procedure clear_tag(t: Tag);
begin
  undefine tag[t];
  tag[t].state := FREE;
end;

procedure clear_device(t: Tag);
begin
  undefine device[t];
  device[t].state := IDLE;
end;

procedure return_tag(t: Tag);
begin
  clear_tag(t);
  assert tag_return < TAGS "tag return overflow";
  tag_return := tag_return + 1;
end;

-- completion receiver

procedure fail_request(t: Tag; release: boolean);
begin
  slot[slot_of(tag[t].entry, tag[t].request)].state := FAILED;
  if release then
    return_tag(t);
  else
    undefine tag[t];
    tag[t].state := WITHHELD;
  end;
end;

procedure receive(t: Tag; status: Status; byte_count: Units; length: Units; o: Order);
var s: Slot;
begin
  if tag[t].state != BUSY then
    return;
  end;

  s := slot_of(tag[t].entry, tag[t].request);

  if status = UR then
    fail_request(t, true);
  elsif status = CA then
    fail_request(t, FAULT = 2);
  elsif byte_count != tag[t].left then
    fail_request(t, FAULT = 1);
  else
    -- data and ordering checks
    if isundefined(device[t].slot) then
      slot[s].foreign := true;
    elsif device[t].slot != s then
      slot[s].foreign := true;
    end;
    if slot[s].must_wait < posted_ahead(o) then
      slot[s].must_wait := posted_ahead(o);
    end;

    -- ordering stamp
    if FAULT = 4 & slot[s].state = EMPTY then
      slot[s].wait := posted_ahead(o);
    end;

    if byte_count <= length then
      if FAULT != 4 then
        slot[s].wait := posted_ahead(o);
      end;
      slot[s].state := COMPLETE;
      return_tag(t);
    else
      slot[s].state := FILLING;
      tag[t].left := byte_count - length;
    end;
  end;
end;

-- the link partner ends a request in error; for the checks only
procedure mark_fault(t: Tag);
begin
  slot[device[t].slot].fault := true;
end;

procedure go_late(t: Tag);
begin
  clear_device(t);
  device[t].state := LATE;
end;

-- steering and dispatch

ruleset s: Stream; n: 1..MAX_REQ do
  rule "dispatch"
    !quiet
    & active
    & free_entries > 0
    & free_credits >= min_credits(n)
    & free_tags >= n
    & free_slots >= n
  ==>
  var e: Entry;
  begin
    assert count < DEPTH "queue entry given while the queue is full";
    assert used_slots() + n <= SLOTS "slot given while another command owns it";
    e := count;
    for r: Request do
      if r < n then
        clear_slot(used_slots() + r);
      end;
    end;

    queue[e].stream := s;
    queue[e].rank := older_in_stream(s);
    queue[e].nreq := n;
    queue[e].issued := 0;
    queue[e].credits := min_credits(n);
    count := count + 1;

    free_entries := free_entries - 1;
    free_credits := free_credits - min_credits(n);
    free_tags := free_tags - n;
    free_slots := free_slots - n;
  end;

  rule "dispatch to the other port"
    !quiet & other_count < OTHER_DEPTH & n = 1
  ==>
  begin
    other[other_count].stream := s;
    other[other_count].rank := older_in_stream(s);
    other[other_count].done := false;
    other_count := other_count + 1;
  end;
end;

-- splitter and tag pool

ruleset t: Tag; o: Order do
  rule "send request"
    active & tag[t].state = FREE & can_send()
  ==>
  var e: Entry;
      r: Request;
  begin
    e := split_entry();
    r := queue[e].issued;

    tag[t].state := BUSY;
    tag[t].entry := e;
    tag[t].request := r;
    tag[t].left := REQ_UNITS;
    queue[e].issued := r + 1;
    queue[e].credits := queue[e].credits - 1;

    assert device[t].state = IDLE "tag reused while the link partner can still complete it";
    assert credits_due < ALLOWANCE "more requests outstanding than the NPH allowance";
    credits_due := credits_due + 1;
    device[t].state := PENDING;
    device[t].slot := slot_of(e, r);
    device[t].left := REQ_UNITS;
    device[t].order := o;
  end;
end;

-- credit logic

rule "credit from link"
  active & credits_due > 0
==>
var e: EntryOrNone;
    debt: boolean;
begin
  credits_due := credits_due - 1;
  e := split_entry();
  debt := false;
  if e != DEPTH then
    debt := queue[e].nreq - queue[e].issued > queue[e].credits;
  end;
  if debt then
    queue[e].credits := queue[e].credits + 1;
  end;
  if !debt | FAULT = 3 then
    assert credit_return < ALLOWANCE "credit return overflow";
    credit_return := credit_return + 1;
  end;
end;

rule "credit to steering"
  credit_return > 0
==>
begin
  assert free_credits < ALLOWANCE "steering holds more credits than the allowance";
  credit_return := credit_return - 1;
  free_credits := free_credits + 1;
end;

rule "tag free to steering"
  tag_return > 0
==>
begin
  assert free_tags < TAGS "steering holds more tags than the pool";
  tag_return := tag_return - 1;
  free_tags := free_tags + 1;
end;

-- link partner: completions

ruleset t: Tag do
  ruleset length: Units do
    rule "completion"
      active & device[t].state = PENDING & length <= device[t].left
    ==>
    var left: Units;
    begin
      left := device[t].left;
      receive(t, SC, left, length, device[t].order);
      if left = length then
        clear_device(t);
      else
        device[t].left := left - length;
      end;
    end;
  end;

  -- after a timeout or a mismatch anything may still come for the tag
  ruleset byte_count: Units; length: Units do
    rule "late completion"
      active & device[t].state = LATE & length <= byte_count
    ==>
    begin
      receive(t, SC, byte_count, length, STRICT);
    end;
  end;
end;

ruleset t: Tag do
  rule "unsupported request"
    active & device[t].state = PENDING
  ==>
  begin
    mark_fault(t);
    receive(t, UR, REQ_UNITS, REQ_UNITS, STRICT);
    clear_device(t);
  end;

  rule "completion timeout"
    active & device[t].state = PENDING
  ==>
  begin
    mark_fault(t);
    receive(t, CA, REQ_UNITS, REQ_UNITS, STRICT);
    go_late(t);
  end;

  rule "byte count mismatch"
    active & device[t].state = PENDING
  ==>
  var byte_count: Units;
  begin
    mark_fault(t);
    if device[t].left = REQ_UNITS then
      byte_count := 1;
    else
      byte_count := REQ_UNITS;
    end;
    receive(t, SC, byte_count, 1, STRICT);
    go_late(t);
  end;

  rule "late completions end"
    device[t].state = LATE
  ==>
  begin
    clear_device(t);
  end;
end;

-- link partner: posted writes

ruleset own: boolean do
  rule "posted write arrives"
    !quiet & active & posted < PW_LIMIT
  ==>
  begin
    posted_own[posted] := own;
    posted := posted + 1;
  end;
end;

rule "posted write commits"
  active & posted > 0
==>
begin
  for k: 0..PW_LIMIT-1 do
    if k + 1 < posted then
      posted_own[k] := posted_own[k + 1];
    end;
  end;
  posted := posted - 1;
  undefine posted_own[posted];
  for s: Slot do
    if slot[s].wait > 0 then
      slot[s].wait := slot[s].wait - 1;
    end;
    if slot[s].must_wait > 0 then
      slot[s].must_wait := slot[s].must_wait - 1;
    end;
  end;
end;

-- return engine

rule "return command"
  count > 0 & queue[0].rank = 0 & head_ready()
==>
var n: 1..MAX_REQ;
    s: Stream;
begin
  n := queue[0].nreq;
  s := queue[0].stream;

  for r: Request do
    if r < n then
      if slot[r].state = FAILED then
        assert slot[r].fault "error beat for a request that did not fail";
      else
        assert !slot[r].foreign "beat carries data of another command";
        assert slot[r].must_wait = 0 "beat returned ahead of a posted write";
      end;
    end;
  end;

  assert free_slots + n <= SLOTS "slot count above capacity";
  assert free_entries < DEPTH "queue entry count above capacity";
  free_slots := free_slots + n;
  free_entries := free_entries + 1;

  -- move the return pointer and the head
  for k: Slot do
    if k + n < SLOTS then
      slot[k] := slot[k + n];
    else
      clear_slot(k);
    end;
  end;
  for k: 0..DEPTH-2 do
    queue[k] := queue[k + 1];
  end;
  undefine queue[DEPTH-1];
  count := count - 1;
  for t: Tag do
    if tag[t].state = BUSY then
      tag[t].entry := tag[t].entry - 1;
    end;
    if device[t].state = PENDING then
      device[t].slot := device[t].slot - n;
    end;
  end;
  retire_stream(s);
end;

ruleset k: OtherEntry do
  rule "other port completes"
    k < other_count & !other[k].done
  ==>
  begin
    other[k].done := true;
  end;
end;

rule "other port returns"
  other_count > 0 & other[0].done & other[0].rank = 0
==>
var s: Stream;
begin
  s := other[0].stream;
  for k: OtherEntry do
    if k + 1 < other_count then
      other[k] := other[k + 1];
    end;
  end;
  undefine other[OTHER_DEPTH-1];
  other_count := other_count - 1;
  retire_stream(s);
end;

-- link reset and lcK_active

rule "link reset"
  !quiet & active
==>
var z: Slot;
begin
  active := false;

  for t: Tag do
    clear_device(t);
    clear_tag(t);
  end;
  credits_due := 0;
  posted := 0;
  undefine posted_own;
  credit_return := 0;
  tag_return := 0;

  for k: Entry do
    if k < count then
      for r: Request do
        if r < queue[k].nreq then
          z := slot_of(k, r);
          if FAULT = 6 then
            if slot[z].state != COMPLETE then
              slot[z].state := FAILED;
              slot[z].fault := true;
            end;
          elsif !slot_ready(z) then
            slot[z].state := FAILED;
            slot[z].fault := true;
          end;
        end;
      end;
      queue[k].issued := queue[k].nreq;
      queue[k].credits := 0;
    end;
  end;

  free_credits := 0;
  free_tags := TAGS;
  if FAULT = 5 then
    free_slots := SLOTS;
  end;
end;

rule "link up"
  !active
==>
begin
  active := true;
  credits_due := ALLOWANCE;
end;

-- the environment stops sending new work and the block must still drain

rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

startstate "reset"
begin
  active := true;
  quiet := false;
  undefine queue;
  count := 0;
  for s: Slot do
    clear_slot(s);
  end;
  for t: Tag do
    clear_tag(t);
    clear_device(t);
  end;
  credit_return := 0;
  tag_return := 0;
  free_credits := 0;
  free_tags := TAGS;
  free_slots := SLOTS;
  free_entries := DEPTH;
  credits_due := ALLOWANCE;
  posted := 0;
  undefine posted_own;
  undefine other;
  other_count := 0;
end;

-- accounting

invariant "credit conservation"
  active -> free_credits + credit_return + reserved_credits() + credits_due = ALLOWANCE;

invariant "tag conservation"
  active -> free_tags + tag_return + unsent_requests() + held_tags() = TAGS;

invariant "slot conservation"
  free_slots + used_slots() = SLOTS;

invariant "entry conservation"
  free_entries + count = DEPTH;

invariant "busy tag belongs to its own request"
  forall t: Tag do
    tag[t].state = BUSY ->
      device[t].state = PENDING & device[t].slot = slot_of(tag[t].entry, tag[t].request)
  end;

invariant "a slot waits only for posted writes the link partner holds"
  forall s: Slot do
    slot[s].state = COMPLETE -> slot[s].wait <= posted
  end;

liveness "every command returns"
  count = 0 & other_count = 0;
