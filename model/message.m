-- one watched flow: sender, tap, responder and the engine's message rules

const
  -- 0 the interface rules, 1 the plan (a PSN ahead sets the gap flag and moves E),
  -- 2 before DR-8 (a First or Only behind E starts the message again)
  VARIANT: 0;

  -- an entry at or behind the context's covered PSN was queued from a resend after its
  -- acknowledgement, so it is retired without a record
  STALE_ENTRY: true;

  -- a marker that finds the queue full ends its hold instead of being dropped
  FULL_ENDS_HOLD: true;

  -- a resynchronizing flow starts again only at a First or Only that is not behind E
  RESYNC_NOT_BEHIND: true;

  -- a marker retired in the cycle in which a packet at E ends its hold still resynchronizes,
  -- because the hold bit is read before that packet's write
  SAME_CYCLE_MARKER: true;

  -- a record must come from the acknowledgement that completed its message
  CHECK_COMPLETING_ACK: true;

  MAIN: 4;
  PROBES: 2;
  PSNS: 6;
  MESSAGES: 4;
  SLOTS: 2;
  LOSSES: 2;
  RNRS: 1;
  CHANNEL: 2;

type
  psn_t: 0..PSNS-1;
  cover_t: 0..PSNS;
  message_t: 0..MESSAGES-1;
  kind_t: enum { FIRST, MIDDLE, LAST, ONLY };
  response_kind_t: enum { ACK, NAK, RNR };
  outcome_t: enum { PASS, LOST_BEFORE_TAP, MISSED_AT_TAP, PASS_RNR, MISSED_RNR };

  -- c covers every PSN below it: an ACK of PSN p has c = p + 1, a NAK of PSN p has c = p
  response_t: record
    kind: response_kind_t;
    c: cover_t;
  end;

  entry_t: record
    marker: boolean;
    last: psn_t;
    count: 0..MAIN-1;
    epoch: 0..3;
    fresh: boolean;
  end;

var
  first_length: 1..MAIN-1;

  -- requester
  send_next: cover_t;
  send_oldest: cover_t;
  losses: 0..LOSSES;
  rnrs: 0..RNRS;

  -- responses on their way to the requester, already seen at the tap
  channel: array [0..CHANNEL-1] of response_t;
  channel_count: 0..CHANNEL;

  -- responder
  resp_expected: cover_t;
  resp_acked: cover_t;
  resp_error: boolean;
  nak_pending: boolean;
  nak_c: cover_t;
  rnr_pending: boolean;
  rnr_c: cover_t;
  dup_pending: boolean;

  -- engine, one flow
  flow_empty: boolean;
  expected: cover_t;
  open: boolean;
  open_count: 0..MAIN-1;
  open_fresh: boolean;
  held: boolean;
  epoch: 0..3;
  resync: boolean;

  -- a response can meet in the engine only a request that it does not answer: what the
  -- responder had taken, and its pending NAKs, before the request that ended a hold
  hold_just_ended: boolean;
  taken_before: cover_t;
  nak_before: boolean;
  rnr_before: boolean;

  queue: array [0..SLOTS-1] of entry_t;
  queue_count: 0..SLOTS;
  context_empty: boolean;
  context_c: cover_t;

  -- observer
  seen: array [psn_t] of boolean;
  missed_at_tap: cover_t;
  started: cover_t;
  taken: array [message_t] of boolean;
  dropped: array [message_t] of boolean;
  covered: array [message_t] of boolean;
  recorded: array [message_t] of boolean;
  any_record: boolean;
  last_record: psn_t;

-- message layout: first_length packets, then the rest of MAIN, then one Only per probe

function message_of(p: psn_t): message_t;
begin
  if p < first_length then return 0; endif;
  if p < MAIN then return 1; endif;
  return p + 2 - MAIN;
end;

function first_of(m: message_t): psn_t;
begin
  if m = 0 then return 0; endif;
  if m = 1 then return first_length; endif;
  return MAIN + m - 2;
end;

function last_of(m: message_t): psn_t;
begin
  if m = 0 then return first_length - 1; endif;
  if m = 1 then return MAIN - 1; endif;
  return MAIN + m - 2;
end;

function kind_of(p: psn_t): kind_t;
var m: message_t;
begin
  m := message_of(p);
  if first_of(m) = last_of(m) then return ONLY; endif;
  if p = first_of(m) then return FIRST; endif;
  if p = last_of(m) then return LAST; endif;
  return MIDDLE;
end;

function seen_whole(m: message_t): boolean;
begin
  for p: psn_t do
    if p >= first_of(m) & p <= last_of(m) & !seen[p] then return false; endif;
  endfor;
  return true;
end;

-- queue

procedure push(e: entry_t);
begin
  queue[queue_count] := e;
  queue_count := queue_count + 1;
end;

procedure pop();
var i: 0..SLOTS;
begin
  i := 1;
  while i < SLOTS do
    queue[i - 1] := queue[i];
    i := i + 1;
  endwhile;
  undefine queue[SLOTS - 1];
  queue_count := queue_count - 1;
end;

procedure close_open();
begin
  open := false;
  undefine open_count;
  undefine open_fresh;
end;

procedure enqueue_message(p: psn_t; count: 0..MAIN-1; fresh: boolean);
var e: entry_t;
begin
  if queue_count = SLOTS then
    dropped[message_of(p)] := true;
  else
    e.marker := false;
    e.last := p;
    e.count := count;
    undefine e.epoch;
    e.fresh := fresh;
    push(e);
  endif;
end;

-- a packet at E, or a First or Only that an empty flow takes

procedure take(p: psn_t);
var m: message_t;
begin
  m := message_of(p);
  if VARIANT = 0 & !flow_empty then
    if kind_of(p) = FIRST | kind_of(p) = ONLY then
      assert !open "First or Only at E while a message is open";
    else
      assert open "Middle or Last at E with no open message";
    endif;
  endif;
  switch kind_of(p)
  case FIRST:
    if open then close_open(); endif;
    open := true;
    open_count := 1;
    open_fresh := !taken[m];
    taken[m] := true;
  case MIDDLE:
    if open then
      open_count := open_count + 1;
    endif;
  case LAST:
    if open then
      enqueue_message(p, open_count + 1, open_fresh);
      close_open();
    endif;
  case ONLY:
    if open then close_open(); endif;
    enqueue_message(p, 1, !taken[m]);
    taken[m] := true;
  endswitch;
  expected := p + 1;
end;

procedure enter_hold();
var e: entry_t;
begin
  if queue_count = SLOTS then
    if !FULL_ENDS_HOLD then
      held := true;
      epoch := (epoch + 1) % 4;
    endif;
  else
    held := true;
    epoch := (epoch + 1) % 4;
    e.marker := true;
    e.last := expected;
    e.count := 0;
    e.epoch := epoch;
    e.fresh := false;
    push(e);
  endif;
end;

procedure end_same_cycle();
begin
  hold_just_ended := false;
  undefine taken_before;
  undefine nak_before;
  undefine rnr_before;
end;

procedure request(p: psn_t);
var k: kind_t;
begin
  seen[p] := true;
  k := kind_of(p);

  if flow_empty then
    if k = FIRST | k = ONLY then
      if started = PSNS then started := p; endif;
      flow_empty := false;
      held := false;
      take(p);
    endif;

  elsif resync then
    if (k = FIRST | k = ONLY) & (!RESYNC_NOT_BEHIND | p >= expected) then
      resync := false;
      take(p);
    endif;

  elsif VARIANT = 0 then
    if p = expected then
      if held then
        hold_just_ended := true;
        taken_before := resp_expected;
        nak_before := nak_pending & resp_error;
        rnr_before := rnr_pending;
      endif;
      held := false;
      take(p);
    elsif p > expected & !held then
      enter_hold();
    endif;

  else
    if p >= expected then
      take(p);
    elsif VARIANT = 2 & (k = FIRST | k = ONLY) then
      take(p);
    endif;
  endif;
end;

-- records

procedure give_record(e: entry_t);
var m: message_t;
begin
  -- the plan's records of messages with a gap carry the count seen, so only their last PSN is checked
  if VARIANT = 0 then
    m := message_of(e.last + 1 - e.count);
    assert last_of(m) = e.last & first_of(m) = e.last + 1 - e.count "record PSN range";
  else
    m := message_of(e.last);
    assert last_of(m) = e.last "record PSN range";
  endif;
  assert !recorded[m] "a message gave two records";
  assert e.fresh "record timestamp is not the first accepted First or Only";
  assert !CHECK_COMPLETING_ACK | !covered[m]
    "record made by an acknowledgement after the one that completed the message";
  assert !any_record | last_record < e.last "records out of PSN order";
  recorded[m] := true;
  any_record := true;
  last_record := e.last;
end;

procedure acknowledge(c: cover_t; same_cycle: boolean);
var e: entry_t;
    before: cover_t;
    had_context: boolean;
begin
  if !context_empty & c < context_c then
    end_same_cycle();
    return;
  endif;
  before := context_c;
  had_context := !context_empty;

  while queue_count > 0 & queue[0].last < c do
    e := queue[0];
    pop();
    if e.marker then
      if VARIANT = 0 & e.epoch = epoch
         & (held | SAME_CYCLE_MARKER & same_cycle & hold_just_ended) then
        held := false;
        resync := true;
        if open then close_open(); endif;
      endif;
    elsif STALE_ENTRY & had_context & e.last < before then
    else
      give_record(e);
    endif;
  endwhile;

  context_empty := false;
  context_c := c;
  end_same_cycle();

  for m: message_t do
    if !covered[m] & last_of(m) < c then
      covered[m] := true;
      if seen_whole(m) & !dropped[m] & missed_at_tap > last_of(m) & first_of(m) >= started then
        assert recorded[m] "an acknowledged message seen whole has no record";
      endif;
    endif;
  endfor;
end;

procedure respond(k: response_kind_t; c: cover_t; same_cycle: boolean);
begin
  channel[channel_count].kind := k;
  channel[channel_count].c := c;
  channel_count := channel_count + 1;
  acknowledge(c, same_cycle);
end;

procedure deliver(p: psn_t; refuse: boolean);
begin
  if p = resp_expected then
    if refuse then
      rnr_pending := true;
      rnr_c := p;
      resp_error := true;
      rnrs := rnrs - 1;
    else
      resp_expected := p + 1;
      resp_error := false;
    endif;
  elsif p > resp_expected then
    if !resp_error then
      nak_pending := true;
      nak_c := resp_expected;
      resp_error := true;
    endif;
  else
    dup_pending := true;
  endif;
end;

ruleset length: 1..MAIN-1 do
startstate
begin
  first_length := length;
  send_next := 0;
  send_oldest := 0;
  losses := LOSSES;
  rnrs := RNRS;
  undefine channel;
  channel_count := 0;
  resp_expected := 0;
  resp_acked := 0;
  resp_error := false;
  nak_pending := false;
  undefine nak_c;
  rnr_pending := false;
  undefine rnr_c;
  dup_pending := false;
  flow_empty := true;
  undefine expected;
  open := false;
  undefine open_count;
  undefine open_fresh;
  held := false;
  epoch := 0;
  resync := false;
  end_same_cycle();
  undefine queue;
  queue_count := 0;
  context_empty := true;
  context_c := 0;
  for p: psn_t do seen[p] := false; endfor;
  missed_at_tap := PSNS;
  started := PSNS;
  for m: message_t do
    taken[m] := false;
    dropped[m] := false;
    covered[m] := false;
    recorded[m] := false;
  endfor;
  any_record := false;
  undefine last_record;
end;
endruleset;

-- requester

ruleset outcome: outcome_t do
rule "send"
  send_next < PSNS
  & (send_next < MAIN | send_oldest = send_next)
  & (outcome = PASS
     | (outcome = LOST_BEFORE_TAP | outcome = MISSED_AT_TAP) & send_next < MAIN & losses > 0
     | outcome = PASS_RNR & send_next < MAIN & rnrs > 0 & send_next = resp_expected
     | outcome = MISSED_RNR & send_next < MAIN & rnrs > 0 & losses > 0 & send_next = resp_expected)
==>
var p: psn_t;
begin
  p := send_next;
  send_next := send_next + 1;
  end_same_cycle();
  switch outcome
  case PASS:
    request(p);
    deliver(p, false);
  case LOST_BEFORE_TAP:
    losses := losses - 1;
  case MISSED_AT_TAP:
    losses := losses - 1;
    if p < missed_at_tap then missed_at_tap := p; endif;
    deliver(p, false);
  case PASS_RNR:
    request(p);
    deliver(p, true);
  case MISSED_RNR:
    losses := losses - 1;
    if p < missed_at_tap then missed_at_tap := p; endif;
    deliver(p, true);
  endswitch;
end;
endruleset;

rule "timeout"
  send_oldest < send_next
==>
begin
  send_next := send_oldest;
end;

rule "receive response"
  channel_count > 0
==>
var r: response_t;
begin
  r := channel[0];
  for i: 0..CHANNEL-2 do
    channel[i] := channel[i + 1];
  endfor;
  undefine channel[CHANNEL - 1];
  channel_count := channel_count - 1;

  if r.kind = ACK then
    if r.c > send_oldest then send_oldest := r.c; endif;
    if send_next < send_oldest then send_next := send_oldest; endif;
  elsif r.c >= send_oldest then
    send_oldest := r.c;
    send_next := r.c;
  endif;
end;

-- responder, whose responses pass the tap as they leave

-- same_cycle: the response meets, in the engine, the request packet seen just before it

ruleset c: 1..PSNS; same_cycle: boolean do
rule "ACK"
  channel_count < CHANNEL & c <= resp_expected & (c > resp_acked | dup_pending & c = resp_acked)
  & (!same_cycle | hold_just_ended & c <= taken_before)
==>
begin
  resp_acked := c;
  dup_pending := false;
  respond(ACK, c, same_cycle);
end;
endruleset;

ruleset same_cycle: boolean do
rule "NAK"
  channel_count < CHANNEL & nak_pending & (!same_cycle | hold_just_ended & nak_before)
==>
begin
  nak_pending := false;
  respond(NAK, nak_c, same_cycle);
  undefine nak_c;
end;

rule "RNR NAK"
  channel_count < CHANNEL & rnr_pending & (!same_cycle | hold_just_ended & rnr_before)
==>
begin
  rnr_pending := false;
  respond(RNR, rnr_c, same_cycle);
  undefine rnr_c;
end;
endruleset;

invariant "queue within its slots"
  queue_count <= SLOTS;

-- at rest the flow takes a new First or Only in order, so it can give a record again
liveness "the flow comes back into step"
  !held & queue_count < SLOTS & send_oldest = send_next & (flow_empty | resync | expected = send_next);
