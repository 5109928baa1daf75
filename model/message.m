-- one watched flow: sender, tap, responder and the engine's message rules

const
  MAIN: 4;
  PROBES: 2;
  PSNS: 6;
  MESSAGES: 4;
  SLOTS: 2;
  LOSSES: 2;
  RNRS: 1;
  CHANNEL: 2;

  -- 0 the interface rules, 1 the plan (a PSN ahead sets the gap flag and moves E),
  -- 2 before DR-8 (a First or Only behind E starts the message again)
  VARIANT: 0;

  -- a resynchronizing flow starts again only at a First or Only at or ahead of E
  RESYNC_NOT_BEHIND: true;

  -- the message that a resynchronizing flow starts with carries the gap flag
  RESYNC_GAP: true;

  -- a marker dropped at a full queue resynchronizes the flow at once; false keeps the hold,
  -- which nothing can then release
  DROPPED_MARKER_RESYNC: true;

  -- the RTL reports a dropped marker late, so the next packet of the flow may still be handled
  -- as held
  DROP_LAG: false;

  -- a message queued from a resend after its acknowledgement is recorded by the next one
  LATE_RECORD: true;

  -- two readings of that case that do not hold: only an empty or resynchronizing flow queues such
  -- a message, and its record measures from a resend
  LATE_NEEDS_UNSYNCED_FLOW: false;
  LATE_MEASURES_FROM_RESEND: false;

  -- an entry at or behind the context's covered PSN is retired without a record
  STALE_ENTRY: false;

  -- An unconfirmed flow counts a First or Only behind E other than E - 1 when it lies beyond the last
  -- start counted, which it keeps beside the open message, and at the limit starts again at a First or
  -- Only neither at E nor at E - 1. The limit is the queue depth, 16 in the RTL. The requester has at
  -- most two messages in flight, so the flow's own resends count at most one start, however often they
  -- are cut short.
  LIMIT: SLOTS;
  RESTART: true;
  RESEND_AT_E_MINUS_ONE: true;

  -- the count as it was before the flow kept its last counted start: every start behind E other than
  -- E - 1 counts, and an open message stays open
  COUNT_EVERY_START: false;

  -- the rule of a word that holds either the open message or the last counted start: the first
  -- counted start queues the open message with E as its last PSN, a count of one and the gap flag
  CLOSE_OPEN: false;

  -- The record of a message inside which a start was counted must be reached. With one slot the
  -- flow's own starts are never counted, so those runs leave it out.
  COUNTED_INSIDE: SLOTS > 1;

  -- a First or Only at E - 1 repeats the start that set E and confirms the flow; false only ignores it
  CONFIRM_AT_E_MINUS_ONE: true;

  -- the rule before the count: an unconfirmed flow starts again at a First or Only ahead of E
  -- instead of holding
  AHEAD_RESTART: false;

  -- A resend can be cut short by the next one, or lose its E - 1 at the tap. False lets the tap miss
  -- the First or Only that would take the count of an unconfirmed flow, whose E came from its own
  -- PSNs, to its limit, which keeps the flow's own packets below the limit whatever the rule.
  STACKED_RESENDS: true;

  -- an entry that is not covered is passed over when the entry queued after it is covered
  PASS_OVER: true;

  -- a stale acknowledgement that covers or passes over the head entry retires and replaces the context
  STALE_AT_HEAD: true;

  -- descriptors joined from two packets: a request of any kind at a PSN far behind or far ahead of
  -- the flow's own, and an acknowledgement with a cover far behind or far ahead; the two PSNs stand
  -- for those more than one away from every own PSN in serial order
  REQUEST_JOINS: 0;
  ACK_JOINS: 0;
  JOIN_BEHIND: -2;
  JOIN_AHEAD: 7;

  -- response-table and request-table writes naming the flow
  RELEASES: 0;
  REQUEST_WRITES: 0;

type
  psn_t: 0..PSNS-1;
  cover_t: 0..PSNS;
  wide_t: JOIN_BEHIND..JOIN_AHEAD+2;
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
    joined: boolean;
    last: wide_t;
    count: 0..MAIN-1;
    epoch: 0..3;
    fresh: boolean;
    gap: boolean;
    late: boolean;
    counted: boolean;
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
  unconfirmed: boolean;
  behind_starts: 0..LIMIT;
  last_counted: wide_t;
  expected: wide_t;
  closed_early: boolean;
  open: boolean;
  open_count: 0..MAIN-1;
  open_fresh: boolean;
  open_gap: boolean;
  open_unsynced: boolean;
  open_resent: boolean;
  open_counted: boolean;
  gap_next: boolean;
  held: boolean;
  epoch: 0..3;
  resync: boolean;
  drop_pending: boolean;
  releases: 0..RELEASES;
  request_writes: 0..REQUEST_WRITES;

  queue: array [0..SLOTS-1] of entry_t;
  queue_count: 0..SLOTS;
  context_empty: boolean;
  context_c: wide_t;
  request_joins: 0..REQUEST_JOINS;
  ack_joins: 0..ACK_JOINS;

  -- observer
  seen: array [psn_t] of boolean;
  sent_high: cover_t;
  missed_at_tap: cover_t;
  started: cover_t;
  taken: array [message_t] of boolean;
  queued: array [message_t] of boolean;
  behind_joined: array [message_t] of boolean;
  dropped: array [message_t] of boolean;
  skipped: array [message_t] of boolean;
  covered: array [message_t] of boolean;
  recorded: array [message_t] of boolean;
  gap_expected: array [message_t] of boolean;
  disturbed: array [message_t] of boolean;
  joined_expected: boolean;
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
  undefine open_gap;
  undefine open_unsynced;
  undefine open_resent;
  undefine open_counted;
end;

-- the flow state after reset and after a request-table write, which keeps the queue and hold number
procedure empty_flow();
begin
  flow_empty := true;
  unconfirmed := false;
  undefine behind_starts;
  undefine last_counted;
  undefine expected;
  closed_early := false;
  close_open();
  gap_next := false;
  held := false;
  resync := false;
  joined_expected := false;
end;

-- messages sent and not yet acknowledged to the requester
procedure disturb_in_flight();
begin
  for m: message_t do
    if first_of(m) < sent_high & last_of(m) >= send_oldest then disturbed[m] := true; endif;
  endfor;
end;

-- unsynced: the message started on an empty, unconfirmed or resynchronizing flow; resent: at a resend;
-- counted: a start was counted while it was open
procedure enqueue_message(p: wide_t; joined: boolean; count: 0..MAIN-1; fresh: boolean; gap: boolean;
                          unsynced: boolean; resent: boolean; counted: boolean);
var e: entry_t;
    m: message_t;
begin
  if !joined then
    m := message_of(p);
    assert !LATE_NEEDS_UNSYNCED_FLOW | !covered[m] | unsynced
      "a message queued after its acknowledgement on a flow in step";
    assert !LATE_MEASURES_FROM_RESEND | !covered[m] | resent
      "a late record measures from the first transmission of its First";
  endif;
  if queue_count = SLOTS then
    if !joined then dropped[m] := true; endif;
  else
    e.marker := false;
    e.joined := joined;
    e.last := p;
    e.count := count;
    undefine e.epoch;
    e.fresh := fresh;
    e.gap := gap;
    if joined then e.late := false; else e.late := covered[m]; endif;
    e.counted := counted;
    push(e);
    if !joined then
      assert !queued[m] | disturbed[m] "a message queued twice";
      queued[m] := true;
    endif;
  endif;
end;

-- a packet at E, or a First or Only that starts the flow

procedure accept(p: wide_t; k: kind_t; joined: boolean; unsynced: boolean; resumed: boolean);
var m: message_t;
    gap: boolean;
    fresh: boolean;
begin
  if joined then
    fresh := true;
  else
    m := message_of(p);
    fresh := !taken[m];
  endif;
  gap := gap_next | RESYNC_GAP & resumed;
  switch k
  case FIRST:
    if open then close_open(); endif;
    open := true;
    open_count := 1;
    open_fresh := fresh;
    open_gap := gap;
    open_counted := false;
    if LATE_NEEDS_UNSYNCED_FLOW then open_unsynced := unsynced; endif;
    if LATE_MEASURES_FROM_RESEND then open_resent := !joined & p < sent_high; endif;
    gap_next := false;
    if !joined then taken[m] := true; endif;
  case MIDDLE:
    if open then
      open_count := open_count + 1;
    endif;
  case LAST:
    if open then
      enqueue_message(p, joined, open_count + 1, open_fresh, open_gap,
                      LATE_NEEDS_UNSYNCED_FLOW & open_unsynced, LATE_MEASURES_FROM_RESEND & open_resent,
                      open_counted);
      close_open();
    endif;
  case ONLY:
    if open then close_open(); endif;
    enqueue_message(p, joined, 1, fresh, gap, unsynced, !joined & p < sent_high, false);
    gap_next := false;
    if !joined then taken[m] := true; endif;
  endswitch;
  if k = FIRST | k = ONLY then closed_early := false; endif;
  expected := p + 1;
  joined_expected := joined;
end;

-- a First or Only taken as an empty flow takes it, which leaves the flow unconfirmed
procedure start_flow(p: wide_t; k: kind_t; joined: boolean; resumed: boolean);
begin
  if !joined & started = PSNS then started := p; endif;
  if VARIANT = 0 then
    unconfirmed := true;
    behind_starts := 0;
    undefine last_counted;
  endif;
  accept(p, k, joined, true, resumed);
end;

-- messages between E and p that a start ahead of E passes over give no record
procedure skip_to(p: wide_t);
begin
  for m: message_t do
    if last_of(m) >= expected & first_of(m) < p then skipped[m] := true; endif;
  endfor;
end;

procedure start_resync();
begin
  held := false;
  resync := true;
end;

procedure confirm();
begin
  unconfirmed := false;
  undefine behind_starts;
  undefine last_counted;
end;

-- a start behind E that an unconfirmed flow counts, which leaves the open message as it is
procedure count_start(p: wide_t);
begin
  if open & CLOSE_OPEN then
    enqueue_message(expected, joined_expected, 1, open_fresh, true,
                    LATE_NEEDS_UNSYNCED_FLOW & open_unsynced, LATE_MEASURES_FROM_RESEND & open_resent, false);
    close_open();
    closed_early := true;
  elsif open then
    open_counted := true;
  endif;
  behind_starts := behind_starts + 1;
  if !COUNT_EVERY_START then last_counted := p; endif;
end;

-- the message whose record must carry the gap flag of a hold at E
procedure expect_gap();
var m: message_t;
begin
  if expected >= 0 & expected < PSNS then
    m := message_of(expected);
    gap_expected[m] := true;
  endif;
end;

procedure enter_hold();
var e: entry_t;
begin
  held := true;
  confirm();
  epoch := (epoch + 1) % 4;
  expect_gap();
  if open then open_gap := true; else gap_next := true; endif;
  if queue_count = SLOTS then
    if DROPPED_MARKER_RESYNC then
      if DROP_LAG then drop_pending := true; else start_resync(); endif;
    endif;
  else
    e.marker := true;
    e.joined := false;
    e.last := expected;
    undefine e.count;
    e.epoch := epoch;
    undefine e.fresh;
    undefine e.gap;
    undefine e.late;
    undefine e.counted;
    push(e);
  endif;
end;

procedure report_drop();
begin
  drop_pending := false;
  if held then start_resync(); endif;
end;

procedure request(p: wide_t; k: kind_t; joined: boolean);
var lagging: boolean;
    start: boolean;
    away: boolean;
    restart: boolean;
begin
  if !joined then seen[p] := true; endif;
  lagging := drop_pending;
  start := k = FIRST | k = ONLY;

  if flow_empty then
    if start then
      flow_empty := false;
      start_flow(p, k, joined, false);
    endif;

  -- messages that a resynchronization passes over give no record
  elsif resync then
    if start & (!RESYNC_NOT_BEHIND | p >= expected) then
      if !joined then
        skip_to(p);
        gap_expected[message_of(p)] := true;
      endif;
      resync := false;
      start_flow(p, k, joined, true);
    elsif p >= expected & !joined then
      skipped[message_of(p)] := true;
    endif;

  elsif VARIANT = 0 then
    away := p != expected & (p + 1 != expected | !RESEND_AT_E_MINUS_ONE);
    restart := unconfirmed & start & away & RESTART
               & (behind_starts = LIMIT | AHEAD_RESTART & p > expected);
    if p = expected then
      if k = FIRST | k = ONLY then
        assert !open "First or Only at E while a message is open";
      else
        assert open | CLOSE_OPEN & closed_early "Middle or Last at E with no open message";
      endif;
      held := false;
      confirm();
      accept(p, k, joined, false, false);
    elsif restart then
      start_flow(p, k, joined, false);
    elsif p > expected & !held then
      enter_hold();
    elsif unconfirmed & start & away & behind_starts < LIMIT then
      if COUNT_EVERY_START | behind_starts = 0 | p > last_counted then
        count_start(p);
      endif;
      if joined_expected & !joined then behind_joined[message_of(p)] := true; endif;
    elsif unconfirmed & start & !away & CONFIRM_AT_E_MINUS_ONE then
      confirm();
    endif;

    -- A flow that started again behind the responder can hold at a PSN that is never sent again.
    -- The hold then lasts until its marker is retired, and the messages it ignores give no record.
    if (held | resync) & p > expected & expected < resp_expected & !joined then
      skipped[message_of(p)] := true;
    endif;

  else
    if p >= expected then
      accept(p, k, joined, false, false);
    elsif VARIANT = 2 & start then
      accept(p, k, joined, false, false);
    endif;
  endif;

  if lagging then report_drop(); endif;
end;

-- records

procedure give_record(e: entry_t);
var m: message_t;
begin
  -- the plan's records of messages with a gap carry the count seen, so only their last PSN is checked
  m := message_of(e.last);
  if VARIANT = 0 then
    assert last_of(m) = e.last & first_of(m) = e.last + 1 - e.count
      "record count or last PSN differs from its message";
  else
    assert last_of(m) = e.last "record count or last PSN differs from its message";
  endif;

  -- a message in flight when a request descriptor was joined is not checked further
  if disturbed[m] then
    recorded[m] := true;
    return;
  endif;

  if VARIANT = 0 then
    assert e.gap = gap_expected[m] "record gap flag differs from the holds of its message";
  endif;
  assert !recorded[m] "a message gave two records";
  assert e.fresh "record timestamp is not the first accepted First or Only";

  -- A message queued from a resend after its acknowledgement had passed is recorded by the next
  -- acknowledgement that covers it, because nothing in the flow's state shows the earlier cover.
  -- Only an entry marked late when it was queued may give such a record.
  assert !covered[m] | LATE_RECORD & e.late
    "record made by an acknowledgement after the one that completed the message";

  assert !any_record | last_record < e.last "records out of PSN order";
  cover "the record of a message inside which a start was counted" !COUNTED_INSIDE | e.counted;
  recorded[m] := true;
  any_record := true;
  last_record := e.last;
end;

function covers(i: 0..SLOTS-1; c: wide_t): boolean;
begin
  return queue[i].last < c;
end;

function retires(i: 0..SLOTS-1; c: wide_t): boolean;
begin
  if covers(i, c) then return true; endif;
  return PASS_OVER & i + 1 < queue_count & covers(i + 1, c);
end;

procedure acknowledge(c: wide_t; joined: boolean);
var e: entry_t;
    passed: boolean;
    before: wide_t;
    had_context: boolean;
begin
  -- a stale acknowledgement that reaches the head entry shows a wrong context
  if !context_empty & c < context_c & !(STALE_AT_HEAD & queue_count > 0 & retires(0, c)) then
  else
    before := context_c;
    had_context := !context_empty;

    while queue_count > 0 & retires(0, c) do
      passed := !covers(0, c);
      e := queue[0];
      pop();
      if e.marker then
        if VARIANT = 0 & e.epoch = epoch & held then
          start_resync();
        endif;
      elsif passed then
      elsif e.joined then
        assert e.last < 0 | ACK_JOINS > 0 "a joined message ahead of the flow's PSNs gave a record";
      elsif STALE_ENTRY & had_context & e.last < before then
      else
        give_record(e);
      endif;
    endwhile;
    for i: 0..SLOTS-1 do
      assert i >= queue_count | queue[i].last >= c "an acknowledgement left an entry it covers";
    endfor;

    context_empty := false;
    context_c := c;
  endif;

  -- ownership, from the first acknowledgement that covers a message, stale or not
  if !joined then
    for m: message_t do
      if !covered[m] & last_of(m) < c then
        covered[m] := true;
        if seen_whole(m) & !dropped[m] & !skipped[m] & !disturbed[m] & !behind_joined[m]
           & missed_at_tap > last_of(m) & first_of(m) >= started then
          assert recorded[m] "an acknowledged message seen whole has no record";
        endif;
      endif;
    endfor;
  endif;
end;

procedure respond(k: response_kind_t; c: cover_t);
begin
  channel[channel_count].kind := k;
  channel[channel_count].c := c;
  channel_count := channel_count + 1;
  acknowledge(c, false);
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
  empty_flow();
  epoch := 0;
  drop_pending := false;
  releases := RELEASES;
  request_writes := REQUEST_WRITES;
  undefine queue;
  queue_count := 0;
  context_empty := true;
  context_c := 0;
  request_joins := REQUEST_JOINS;
  ack_joins := ACK_JOINS;
  for p: psn_t do seen[p] := false; endfor;
  sent_high := 0;
  missed_at_tap := PSNS;
  started := PSNS;
  for m: message_t do
    taken[m] := false;
    queued[m] := false;
    behind_joined[m] := false;
    dropped[m] := false;
    skipped[m] := false;
    covered[m] := false;
    recorded[m] := false;
    gap_expected[m] := false;
    disturbed[m] := false;
  endfor;
  any_record := false;
  undefine last_record;
end;
endruleset;

-- requester

function past_limit(p: psn_t): boolean;
begin
  return !STACKED_RESENDS & unconfirmed & !joined_expected & behind_starts + 1 = LIMIT
         & (kind_of(p) = FIRST | kind_of(p) = ONLY) & p + 1 < expected
         & (COUNT_EVERY_START | behind_starts = 0 | p > last_counted);
end;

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
  switch outcome
  case PASS:
    if !past_limit(p) then request(p, kind_of(p), false); endif;
    deliver(p, false);
  case LOST_BEFORE_TAP:
    losses := losses - 1;
  case MISSED_AT_TAP:
    losses := losses - 1;
    if p < missed_at_tap then missed_at_tap := p; endif;
    deliver(p, false);
  case PASS_RNR:
    if !past_limit(p) then request(p, kind_of(p), false); endif;
    deliver(p, true);
  case MISSED_RNR:
    losses := losses - 1;
    if p < missed_at_tap then missed_at_tap := p; endif;
    deliver(p, true);
  endswitch;
  if (LATE_MEASURES_FROM_RESEND | REQUEST_JOINS > 0 | REQUEST_WRITES > 0) & send_next > sent_high then
    sent_high := send_next;
  endif;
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

ruleset c: 1..PSNS do
rule "ACK"
  channel_count < CHANNEL & c <= resp_expected & (c > resp_acked | dup_pending & c = resp_acked)
==>
begin
  resp_acked := c;
  dup_pending := false;
  respond(ACK, c);
end;
endruleset;

rule "NAK"
  channel_count < CHANNEL & nak_pending
==>
begin
  nak_pending := false;
  respond(NAK, nak_c);
  undefine nak_c;
end;

rule "RNR NAK"
  channel_count < CHANNEL & rnr_pending
==>
begin
  rnr_pending := false;
  respond(RNR, rnr_c);
  undefine rnr_c;
end;

-- descriptors joined from two packets, which the requester and the responder never see

ruleset k: kind_t; ahead: boolean do
rule "joined request"
  request_joins > 0
==>
begin
  request_joins := request_joins - 1;
  disturb_in_flight();
  if ahead then request(JOIN_AHEAD, k, true); else request(JOIN_BEHIND, k, true); endif;
end;
endruleset;

ruleset ahead: boolean do
rule "joined acknowledgement"
  ack_joins > 0
==>
begin
  ack_joins := ack_joins - 1;
  if ahead then acknowledge(JOIN_AHEAD + 2, true); else acknowledge(JOIN_BEHIND, true); endif;
end;
endruleset;

-- engine events outside the packet order

rule "dropped marker reported"
  drop_pending
==>
begin
  report_drop();
end;

-- A response-table write empties the queue without records and clears the context. A hold or a
-- resynchronization ends with it, and its gap flag goes to the open or next message. The flow then
-- waits at an E that the responder may have taken already, so the checks treat E as missed at the tap.
rule "response-table write"
  releases > 0
==>
begin
  releases := releases - 1;
  for i: 0..SLOTS-1 do
    if i < queue_count then
      if !queue[i].marker then dropped[message_of(queue[i].last)] := true; endif;
    endif;
  endfor;
  undefine queue;
  queue_count := 0;
  context_empty := true;
  context_c := 0;
  if held | resync then
    held := false;
    resync := false;
    if expected >= 0 & expected < missed_at_tap then missed_at_tap := expected; endif;
    expect_gap();
    if open then open_gap := true; else gap_next := true; endif;
  endif;
end;

-- A request-table write empties the flow and leaves its queue, context and hold number. The messages
-- in flight then are checked only for the PSN range of their records and may be queued twice.
rule "request-table write"
  request_writes > 0
==>
begin
  request_writes := request_writes - 1;
  disturb_in_flight();
  empty_flow();
end;

invariant "queue within its slots"
  queue_count <= SLOTS;

-- Counted starts lie behind E - 1 and each beyond the last, and the requester has at most two messages
-- in flight, so with a limit of two or more the flow's own resends never reach it.
invariant "own starts stay below the limit"
  COUNT_EVERY_START | !RESEND_AT_E_MINUS_ONE | LIMIT < 2 | !unconfirmed | joined_expected
  | behind_starts < LIMIT;

-- At rest the flow takes a new First or Only in order, so it can give a record again. A hold at the
-- next PSN to be sent ends with that packet. An E taken from a joined descriptor is left after LIMIT
-- more First or Only packets, which the model may not have left to send.
liveness "the flow comes back into step"
  queue_count < SLOTS & send_oldest = send_next
  & (flow_empty | resync | unconfirmed & RESTART & joined_expected | expected = send_next);
