-- response and enqueue pipelines cycle by cycle, scaled to two flows and four slots a flow
-- (16 in the design) with 3-bit pointers (5) and two retirements a cycle (4)

const
  -- 0 the documented pipeline
  -- 1 DR-1: the enqueue takes head and tail in R, two cycles before its write
  -- 2 DR-2: the ACK context bypass takes only the word being written in M
  -- 3 DR-3: C compares only the slots at the head snapshot, and M spends a cycle to compare again
  --   when the forwarded head has moved
  -- 4 R2-3: the retire mask is limited by the occupancy at R, counted from the forwarded head
  -- 5 R2-2: one valid bit a flow for the assembler word and the ACK context
  -- 6 the head is forwarded only in M, from the last head write
  -- 7 a flush hands an ACK behind it the flushed head instead of its own tail snapshot
  -- 8 the pass-over also looks at the slot at the tail snapshot
  -- 9 C judges an ACK stale without the context being written in M
  -- 10 the word is bypassed only from a write that advances E
  -- 11 the PSN compares are bypassed from every word write, as the word is
  -- 12 the last counted start is read at T from its flops alone, without the W bypass
  -- 13 the last counted start is taken from the T read alone, without the same-edge compare from A
  VARIANT: 0;

  -- First or Only packets of flow 0 counted behind E, which write the word keeping E and, one cycle
  -- later from W, the last counted start, and queue nothing
  KEEP_WRITES: true;

  -- index-table writes for flow 0 in both directions
  TABLE_WRITES: true;

  -- ACKs of flow 0 one behind the newest cover, and late entries of flow 0 two behind it for a
  -- stale ACK to find at the head; a late entry enters only while flow 0 has no entry queued or on
  -- its way, so entries stay in PSN order
  STALE_ACKS: false;
  LATE_ID: -2;

  FLOWS: 2;
  SLOTS: 4;
  POINTERS: 8;
  PER_CYCLE: 2;
  -- messages issued beyond the newest ACK's cover: flow 0 fills its queue and meets the full
  -- check; flow 1 shares the pipelines and the ACK context and, when SECOND_LIMIT is above
  -- zero, queues its own entries; only flow 0 sees table writes
  ISSUE_LIMIT: 5;
  SECOND_LIMIT: 0;
  COVER_STEP: 2;

  -- an id is a message's place in its flow's sequence, counted from the cover of the newest
  -- ACK of that flow; a slot whose entry has been retired or flushed holds STALE, which every
  -- cover covers, the worst case for a slot read outside its flow's queue
  LOWEST: -16;
  STALE: 8;

type
  flow_t: 0..FLOWS-1;
  slot_t: 0..SLOTS-1;
  pointer_t: 0..POINTERS-1;
  id_t: LOWEST..STALE;
  count_t: 0..SLOTS;
  request_kind_t: enum { RQ_NONE, RQ_PACKET, RQ_CLEAR };
  response_kind_t: enum { RS_NONE, RS_ACK, RS_CLEAR };

  request_stage_t: record
    kind: request_kind_t;
    flow: flow_t;
    enqueue: boolean;
    keep: boolean;
    id: id_t;
    read_valid: boolean;
    read_latest: boolean;
    bypass: boolean;
    compare_latest: boolean;
    beyond_latest: boolean;
    head: pointer_t;
    tail: pointer_t;
  end;

  enqueue_t: record
    valid: boolean;
    flow: flow_t;
    id: id_t;
    head: pointer_t;
    tail: pointer_t;
  end;

  response_stage_t: record
    kind: response_kind_t;
    flow: flow_t;
    reach: id_t;
    head: pointer_t;
    tail: pointer_t;
    occupancy: count_t;
    base: pointer_t;
    newest: id_t;
    covered: array [slot_t] of boolean;
    cycles: 1..SLOTS;
    retired: count_t;
    stale: boolean;
  end;

  abstract_t: record
    count: count_t;
    ids: array [slot_t] of id_t;
  end;

var
  -- queue tables
  head: array [flow_t] of pointer_t;
  tail: array [flow_t] of pointer_t;
  slots: array [flow_t] of array [slot_t] of id_t;

  -- assembler word and ACK context: whether the macro holds the flow's newest write, and the
  -- valid flops
  word_latest: array [flow_t] of boolean;
  word_valid: array [flow_t] of boolean;
  context_latest: array [flow_t] of boolean;
  context_valid: array [flow_t] of boolean;
  context_cover: array [flow_t] of id_t;

  -- last counted start of flow 0: whether its flops hold the newest, and the W register that
  -- writes them
  counted_latest: boolean;
  counting: boolean;

  -- registers of the last edge's writes
  context_written: boolean;
  context_written_flow: flow_t;
  head_written: boolean;
  head_written_flow: flow_t;
  head_written_value: pointer_t;

  -- pipelines
  assembler: request_stage_t;
  enqueue: enqueue_t;
  stage_r: response_stage_t;
  stage_c: response_stage_t;
  stage_m: response_stage_t;

  -- M keeps its ACK in the next cycle; derived from stage_m and kept only to speed the guards
  holding: boolean;

  -- reference
  issued: array [flow_t] of 0..ISSUE_LIMIT;
  queued: array [flow_t] of abstract_t;
  word_cleared: array [flow_t] of boolean;
  context_cleared: array [flow_t] of boolean;

  -- flow 0 has counted a start since it last took E or was cleared, so its next start compares
  -- with the last counted one
  starts_counted: boolean;

function limit(f: flow_t): 0..ISSUE_LIMIT;
begin
  if f = 0 then return ISSUE_LIMIT; endif;
  return SECOND_LIMIT;
end;

function distance(low: pointer_t; high: pointer_t): pointer_t;
begin
  return (high + POINTERS - low) % POINTERS;
end;

-- ids

procedure shift_stage(var s: response_stage_t; f: flow_t; d: 0..COVER_STEP);
begin
  if s.kind != RS_NONE & s.flow = f then
    if s.kind = RS_ACK then
      s.reach := s.reach - d;
      if s.newest != LOWEST then s.newest := s.newest - d; endif;
    endif;
  endif;
end;

-- the newest ACK of flow f covers ids below d: renumber so that its cover is zero
procedure renumber(f: flow_t; d: 0..COVER_STEP);
begin
  if d = 0 then return; endif;
  issued[f] := issued[f] - d;
  if STALE_ACKS & !context_cleared[f] then context_cover[f] := context_cover[f] - d; endif;
  for i: slot_t do
    if slots[f][i] != STALE then slots[f][i] := slots[f][i] - d; endif;
  endfor;
  for i: slot_t do
    if i < queued[f].count then queued[f].ids[i] := queued[f].ids[i] - d; endif;
  endfor;
  if assembler.kind = RQ_PACKET & assembler.flow = f & assembler.enqueue then
    assembler.id := assembler.id - d;
  endif;
  if enqueue.valid & enqueue.flow = f then
    enqueue.id := enqueue.id - d;
  endif;
  shift_stage(stage_c, f, d);
  shift_stage(stage_m, f, d);
  shift_stage(stage_r, f, d);
end;

-- pointers: renumber a flow's slots so that its head is zero

procedure rotate_stage(var s: response_stage_t; f: flow_t; k: pointer_t);
var c: array [slot_t] of boolean;
begin
  if s.kind = RS_ACK & s.flow = f then
    s.head := distance(k, s.head);
    s.tail := distance(k, s.tail);
    if VARIANT = 3 then s.base := distance(k, s.base); endif;
    if !isundefined(s.covered[0]) then
      c := s.covered;
      for i: slot_t do
        s.covered[i] := c[(i + k) % SLOTS];
      endfor;
    endif;
  endif;
end;

procedure rotate(f: flow_t);
var k: pointer_t;
    old: array [slot_t] of id_t;
begin
  k := head[f];
  if k = 0 then return; endif;
  head[f] := 0;
  tail[f] := distance(k, tail[f]);
  old := slots[f];
  for i: slot_t do
    slots[f][i] := old[(i + k) % SLOTS];
  endfor;
  rotate_stage(stage_c, f, k);
  rotate_stage(stage_m, f, k);
  if head_written & head_written_flow = f then
    head_written_value := distance(k, head_written_value);
  endif;
  if VARIANT = 1 then
    if assembler.kind = RQ_PACKET & assembler.flow = f then
      assembler.head := distance(k, assembler.head);
      assembler.tail := distance(k, assembler.tail);
    endif;
    if enqueue.valid & enqueue.flow = f then
      enqueue.head := distance(k, enqueue.head);
      enqueue.tail := distance(k, enqueue.tail);
    endif;
  endif;
end;

procedure clear_response(var s: response_stage_t);
begin
  undefine s;
  s.kind := RS_NONE;
end;

procedure clear_request(var s: request_stage_t);
begin
  undefine s;
  s.kind := RQ_NONE;
end;

-- M stage: the run of covered slots from the head, within the snapshot

function run_length(s: response_stage_t; h: pointer_t): 0..SLOTS;
var n: 0..SLOTS;
    limit: pointer_t;
begin
  if VARIANT = 4 then
    limit := s.occupancy;
  else
    limit := distance(h, s.tail);
  endif;
  n := 0;
  while n < SLOTS & n < limit & s.covered[(h + n) % SLOTS] do
    n := n + 1;
  endwhile;
  return n;
end;

function m_head(): pointer_t;
begin
  if VARIANT = 6 & head_written & head_written_flow = stage_m.flow then
    return head_written_value;
  endif;
  return stage_m.head;
end;

function m_stays(): boolean;
var h: pointer_t;
begin
  if stage_m.kind != RS_ACK then return false; endif;
  h := m_head();
  if VARIANT = 3 & h != stage_m.base then return true; endif;
  return run_length(stage_m, h) > PER_CYCLE;
end;

startstate
begin
  for f: flow_t do
    head[f] := 0;
    tail[f] := 0;
    for i: slot_t do slots[f][i] := STALE; endfor;
    word_latest[f] := false;
    word_valid[f] := false;
    context_latest[f] := false;
    context_valid[f] := false;
    undefine context_cover[f];
    issued[f] := 0;
    undefine queued[f].ids;
    queued[f].count := 0;
    word_cleared[f] := true;
    context_cleared[f] := true;
  endfor;
  counted_latest := false;
  counting := false;
  starts_counted := false;
  context_written := false;
  undefine context_written_flow;
  head_written := false;
  undefine head_written_flow;
  undefine head_written_value;
  clear_request(assembler);
  undefine enqueue;
  enqueue.valid := false;
  clear_response(stage_r);
  clear_response(stage_c);
  clear_response(stage_m);
  holding := false;
end;

-- one core cycle: rq is the descriptor entering the request R stage, rs the one entering the
-- response R stage (none while the response direction holds)

ruleset rq: 0..5; rs: 0..8 do
rule "cycle"
  (rs = 0 | !holding)
  & (TABLE_WRITES | rq != 3 & rs != 7)
  & (KEEP_WRITES | rq != 5)
  & (STALE_ACKS | rq != 4 & rs != 8)
  & !(rq = 4 & (queued[0].count > 0 | assembler.kind = RQ_PACKET & assembler.flow = 0
                | enqueue.valid & enqueue.flow = 0))
  & !(rq >= 1 & rq <= 2 & issued[rq - 1] = limit(rq - 1))
  & !(rs >= 1 & rs <= 6 & (rs - 1) % 3 > issued[(rs - 1) / 3])
==>
var
  -- cycle-start copies
  head_now: array [flow_t] of pointer_t;
  tail_now: array [flow_t] of pointer_t;
  full_now: array [flow_t] of boolean;
  -- M
  leaves: boolean;
  h: pointer_t;
  run: 0..SLOTS;
  take: 0..SLOTS;
  head_we: boolean;
  head_flow: flow_t;
  head_value: pointer_t;
  flush: boolean;
  flush_flow: flow_t;
  writes_context: boolean;
  x: id_t;
  f: flow_t;
  -- C to M
  next_m: response_stage_t;
  slot_covered: array [slot_t] of boolean;
  after: slot_t;
  effective_valid: boolean;
  effective_latest: boolean;
  effective_cover: id_t;
  expect_cleared: boolean;
  -- R to C
  next_c: response_stage_t;
  -- request side
  next_a: request_stage_t;
  next_q: enqueue_t;
  new_word: boolean;
  new_word_valid: boolean;
  new_word_advances: boolean;
  new_count: boolean;
  compare_bypass: boolean;
  word_flow: flow_t;
  queue_we: boolean;
  queue_flow: flow_t;
  queue_slot: slot_t;
  q_head: pointer_t;
  q_tail: pointer_t;
  d: 0..COVER_STEP;
begin
  for g: flow_t do
    head_now[g] := head[g];
    tail_now[g] := tail[g];
    full_now[g] := queued[g].count = SLOTS;
  endfor;

  -- M stage
  head_we := false;
  flush := false;
  writes_context := false;
  undefine head_flow;
  undefine head_value;
  undefine flush_flow;
  leaves := true;
  if stage_m.kind = RS_ACK then
    f := stage_m.flow;
    h := m_head();
    if VARIANT = 3 & h != stage_m.base then
      -- the window is compared again at the moved head
      stage_m.base := h;
      leaves := false;
      stage_m.cycles := stage_m.cycles + 1;
    else
      run := run_length(stage_m, h);
      if STALE_ACKS & stage_m.cycles = 1 then
        assert stage_m.stale = (!context_cleared[f] & context_cover[f] > stage_m.reach)
          "stale bit differs from the last written context";
      endif;
      if run > PER_CYCLE then
        take := PER_CYCLE;
        leaves := false;
      else
        take := run;
      endif;
      for j: 0..PER_CYCLE-1 do
        if j < take then
          x := slots[f][(h + j) % SLOTS];
          assert x != STALE "retired a slot that holds no entry";
          assert queued[f].count > 0 & queued[f].ids[0] = x "retired an entry out of turn or twice";
          assert x <= stage_m.newest & x < stage_m.reach "retired an entry its ACK does not cover";
          for i: 0..SLOTS-2 do
            if i + 1 < queued[f].count then
              queued[f].ids[i] := queued[f].ids[i + 1];
            else
              undefine queued[f].ids[i];
            endif;
          endfor;
          undefine queued[f].ids[SLOTS - 1];
          queued[f].count := queued[f].count - 1;
          slots[f][(h + j) % SLOTS] := STALE;
        endif;
      endfor;
      stage_m.retired := stage_m.retired + take;
      if take > 0 then
        head_we := true;
        head_flow := f;
        head_value := (h + take) % POINTERS;
      endif;
      if VARIANT = 3 then stage_m.base := (h + take) % POINTERS; endif;
      if take > 0 then stage_m.head := (h + take) % POINTERS; endif;
      if leaves then
        assert !(queued[f].count > 0 & queued[f].ids[0] <= stage_m.newest & queued[f].ids[0] < stage_m.reach)
          "an ACK left an entry it covers";
        assert stage_m.cycles = (stage_m.retired + PER_CYCLE - 1) / PER_CYCLE
             | stage_m.retired = 0 & stage_m.cycles = 1
          "an ACK stayed in M longer than ceil(k/2) cycles";

        -- a stale ACK that reaches the head entry retires it and replaces the context
        writes_context := !stage_m.stale | run > 0;
      else
        stage_m.cycles := stage_m.cycles + 1;
      endif;
    endif;
  elsif stage_m.kind = RS_CLEAR then
    flush := true;
    flush_flow := stage_m.flow;
  endif;

  -- request Q stage
  queue_we := false;
  undefine queue_flow;
  undefine queue_slot;
  if enqueue.valid then
    f := enqueue.flow;
    if VARIANT = 1 then
      q_head := enqueue.head;
      q_tail := enqueue.tail;
    else
      q_head := head_now[f];
      q_tail := tail_now[f];
    endif;
    assert (distance(q_head, q_tail) = SLOTS) = full_now[f] | VARIANT = 1 "full check differs from the queue";
    if distance(q_head, q_tail) < SLOTS then
      queue_we := true;
      queue_flow := f;
      queue_slot := q_tail % SLOTS;
    endif;
  endif;

  -- response C to M, with the ACK context read of the last edge and both words in flight
  clear_response(next_m);
  if leaves then
    next_m := stage_c;
    if stage_c.kind = RS_ACK then
      f := stage_c.flow;
      -- covered or passed over: an entry is passed over when the slot after it is covered and is not
      -- the tail, which holds no entry of the window
      for i: slot_t do
        slot_covered[i] := slots[f][i] = STALE | slots[f][i] < stage_c.reach;
      endfor;
      for i: slot_t do
        after := (i + 1) % SLOTS;
        next_m.covered[i] := slot_covered[i]
                             | slot_covered[after] & (after != stage_c.tail % SLOTS | VARIANT = 8);
      endfor;
      next_m.cycles := 1;
      next_m.retired := 0;

      undefine effective_cover;
      if writes_context & stage_m.flow = f then
        effective_valid := true;
        effective_latest := true;
        effective_cover := stage_m.reach;
        if VARIANT = 9 then
          effective_valid := context_valid[f];
          if STALE_ACKS & !context_cleared[f] then effective_cover := context_cover[f]; endif;
        endif;
      elsif flush & flush_flow = f then
        effective_valid := false;
        effective_latest := true;
      elsif context_written & context_written_flow = f & VARIANT != 2 then
        effective_valid := true;
        effective_latest := true;
        if STALE_ACKS then effective_cover := context_cover[f]; endif;
      else
        effective_valid := context_valid[f];
        effective_latest := context_latest[f] & !(context_written & context_written_flow = f);
        if STALE_ACKS & !context_cleared[f] then effective_cover := context_cover[f]; endif;
      endif;
      next_m.stale := STALE_ACKS & effective_valid & effective_cover > stage_c.reach;
      if writes_context & stage_m.flow = f then
        expect_cleared := false;
      elsif flush & flush_flow = f then
        expect_cleared := true;
      else
        expect_cleared := context_cleared[f];
      endif;
      if VARIANT != 9 then
        if effective_valid then
          assert !expect_cleared & effective_latest "ACK context read is not the last written context";
        else
          assert expect_cleared "ACK context reads empty after a write";
        endif;
      endif;

      if VARIANT != 6 then
        if head_we & head_flow = f then
          next_m.head := head_value;
        elsif flush & flush_flow = f then
          if VARIANT = 7 then
            next_m.head := tail_now[f];
          else
            next_m.head := stage_c.tail;
          endif;
        endif;
      endif;
    endif;
  elsif VARIANT != 6 & stage_c.kind = RS_ACK & head_we & head_flow = stage_c.flow then
    stage_c.head := head_value;
  endif;

  -- response R to C: pointer snapshot
  clear_response(next_c);
  if leaves then
    next_c := stage_r;
    if stage_r.kind = RS_ACK then
      f := stage_r.flow;
      next_c.tail := tail_now[f];
      if VARIANT = 4 then next_c.occupancy := distance(head_now[f], tail_now[f]); endif;
      next_c.head := head_now[f];
      if VARIANT != 6 then
        if head_we & head_flow = f then
          next_c.head := head_value;
        elsif flush & flush_flow = f then
          next_c.head := tail_now[f];
        endif;
      endif;
      if VARIANT = 3 then next_c.base := next_c.head; endif;
      if queued[f].count > 0 then
        next_c.newest := queued[f].ids[queued[f].count - 1];
      else
        next_c.newest := LOWEST;
      endif;
    endif;
  endif;

  -- request A stage: word with bypass, then its write
  new_word := false;
  new_count := false;
  undefine word_flow;
  undefine new_word_valid;
  undefine new_word_advances;
  if assembler.kind = RQ_PACKET then
    f := assembler.flow;
    if assembler.read_valid then
      assert !word_cleared[f] & (assembler.bypass | assembler.read_latest)
        "assembler word read is not the last written word";
      assert assembler.compare_latest "PSN compares are not against the last written E";
    else
      assert word_cleared[f] "assembler word reads empty after a write";
    endif;
    new_word := true;
    word_flow := f;
    new_word_valid := true;

    -- a start on an empty flow takes E whatever its kind
    new_word_advances := !assembler.keep | !assembler.read_valid;

    if assembler.keep & assembler.read_valid then
      assert !starts_counted | assembler.beyond_latest "last counted start compared is not the last counted";
      new_count := true;
    endif;
  elsif assembler.kind = RQ_CLEAR then
    new_word := true;
    word_flow := assembler.flow;
    new_word_valid := false;
  endif;

  -- request R stage: word and valid read at the T flow, the valid with the write of this edge
  clear_request(next_a);
  if rq >= 1 then
    if rq <= 2 then
      next_a.kind := RQ_PACKET;
      next_a.flow := rq - 1;
      next_a.enqueue := true;
      next_a.id := issued[rq - 1];
      issued[rq - 1] := issued[rq - 1] + 1;
    elsif rq = 4 then
      next_a.kind := RQ_PACKET;
      next_a.flow := 0;
      next_a.enqueue := true;
      next_a.id := LATE_ID;
    elsif rq = 5 then
      next_a.kind := RQ_PACKET;
      next_a.flow := 0;
      next_a.enqueue := false;
    else
      next_a.kind := RQ_CLEAR;
      next_a.flow := 0;
      next_a.enqueue := false;
    endif;
    f := next_a.flow;
    if next_a.kind = RQ_PACKET then
      next_a.keep := rq = 5;
      if new_word & word_flow = f then
        next_a.read_valid := new_word_valid;
      else
        next_a.read_valid := word_valid[f];
      endif;

      -- the macro returns the word from before this edge's write
      next_a.read_latest := word_latest[f] & !(new_word & word_flow = f);
      next_a.bypass := new_word & word_flow = f & new_word_valid & (new_word_advances | VARIANT != 10);

      -- A start behind E compares its PSN with the last counted start, in A's compare when the packet
      -- ahead writes the word at this edge and otherwise from the flops or W.
      if next_a.keep then
        if new_word & word_flow = f & new_word_valid & VARIANT != 13 then
          next_a.beyond_latest := new_count;
        else
          next_a.beyond_latest := (counting & VARIANT != 12 | counted_latest) & !new_count;
        endif;
      endif;
      compare_bypass := new_word & word_flow = f & new_word_valid & (new_word_advances | VARIANT = 11);
      if compare_bypass then
        next_a.compare_latest := new_word_advances;
      else
        next_a.compare_latest := word_latest[f] & !(new_word & word_flow = f & new_word_valid & new_word_advances);
      endif;
      if VARIANT = 1 then
        next_a.head := head_now[f];
        next_a.tail := tail_now[f];
      endif;
    endif;
  endif;

  undefine next_q;
  next_q.valid := false;
  if assembler.kind = RQ_PACKET & assembler.enqueue then
    next_q.valid := true;
    next_q.flow := assembler.flow;
    next_q.id := assembler.id;
    if VARIANT = 1 then
      next_q.head := assembler.head;
      next_q.tail := assembler.tail;
    endif;
  endif;

  -- edge: tables
  if head_we then
    head[head_flow] := head_value;
  elsif flush then
    head[flush_flow] := tail_now[flush_flow];
    for i: slot_t do slots[flush_flow][i] := STALE; endfor;
    undefine queued[flush_flow].ids;
    queued[flush_flow].count := 0;
  endif;

  if enqueue.valid then
    f := enqueue.flow;
    if !full_now[f] then
      queued[f].ids[queued[f].count] := enqueue.id;
      queued[f].count := queued[f].count + 1;
    endif;
  endif;
  if queue_we then
    slots[queue_flow][queue_slot] := enqueue.id;
    tail[queue_flow] := (tail_now[queue_flow] + 1) % POINTERS;
    if VARIANT = 1 then
      tail[queue_flow] := (q_tail + 1) % POINTERS;
    endif;
  endif;

  if writes_context then
    f := stage_m.flow;
    context_latest[f] := true;
    context_valid[f] := true;
    context_cleared[f] := false;
    if STALE_ACKS then context_cover[f] := stage_m.reach; endif;
    if VARIANT = 5 then word_valid[f] := true; endif;
  elsif flush then
    f := flush_flow;
    context_latest[f] := false;
    context_valid[f] := false;
    context_cleared[f] := true;
    undefine context_cover[f];
    if VARIANT = 5 then word_valid[f] := false; endif;
  endif;

  if new_word then
    f := word_flow;
    if new_word_valid then
      word_latest[f] := true;
      word_valid[f] := true;
      word_cleared[f] := false;
      if VARIANT = 5 then context_valid[f] := true; endif;
    else
      word_latest[f] := false;
      word_valid[f] := false;
      word_cleared[f] := true;
      if VARIANT = 5 then context_valid[f] := false; endif;
    endif;
  endif;

  -- edge: last counted start, written from W one cycle after A
  if counting then counted_latest := true; endif;
  if new_count then counted_latest := false; endif;
  counting := new_count;
  if new_word & word_flow = 0 then
    starts_counted := new_count;
  endif;

  -- edge: write registers
  context_written := writes_context;
  if writes_context then context_written_flow := stage_m.flow; else undefine context_written_flow; endif;
  if VARIANT = 6 then
    if head_we then
      head_written := true;
      head_written_flow := head_flow;
      head_written_value := head_value;
    elsif flush then
      head_written := true;
      head_written_flow := flush_flow;
      head_written_value := tail_now[flush_flow];
    endif;
  endif;

  -- edge: pipeline registers
  assembler := next_a;
  enqueue := next_q;

  -- the last counted start matters only once flow 0 has counted, so it is not tracked before
  if !starts_counted then
    counted_latest := false;
    if assembler.kind = RQ_PACKET & assembler.keep then
      undefine assembler.beyond_latest;
    endif;
  endif;
  if leaves then
    stage_m := next_m;
    stage_c := next_c;
    clear_response(stage_r);
    if rs >= 1 & rs <= 6 then
      f := (rs - 1) / 3;
      d := (rs - 1) % 3;
      renumber(f, d);
      stage_r.kind := RS_ACK;
      stage_r.flow := f;
      stage_r.reach := 0;
    elsif rs = 7 then
      stage_r.kind := RS_CLEAR;
      stage_r.flow := 0;
    elsif rs = 8 then
      stage_r.kind := RS_ACK;
      stage_r.flow := 0;
      stage_r.reach := -1;
    endif;
  endif;

  for g: flow_t do
    rotate(g);
  endfor;
  holding := m_stays();
end;
endruleset;

invariant "head never passes tail"
  forall f: flow_t do distance(head[f], tail[f]) <= SLOTS endforall;

invariant "queue holds exactly the reference entries"
  forall f: flow_t do
    distance(head[f], tail[f]) = queued[f].count
    & forall i: slot_t do
        i >= queued[f].count | slots[f][(head[f] + i) % SLOTS] = queued[f].ids[i]
      endforall
  endforall;

invariant "a slot outside the queue holds no entry"
  forall f: flow_t do
    forall i: slot_t do
      (i + SLOTS - head[f] % SLOTS) % SLOTS < distance(head[f], tail[f]) | slots[f][i] = STALE
    endforall
  endforall;
